==============================
Runs 036 to 040: release 1.5
==============================

Release 1.5 signs off the release 1.4 function at a second speed grade, 1.2288 GHz
(813.8 ps), from the same layout as the 1.0625 GHz grade. Run 035 timed the release 1.4
layout against the new grade and found every failing class short by less than its cells
could win back at SLVT (see its record). So the RTL stays as released, and the layout is
built against 813.8 ps from its first run. Run 036 was that first layout, run 037 the same
with the tree builder's skew bound set from the port register window, run 038 a trial of a
lower power recovery margin that was not kept, run 039 recorded the figures with ``make
signoff RECORD=1`` on run 037's build, and run 040 is the release run.

Run 036: the first layout at 813.8 ps
=====================================

The only change was the period of the layout constraints. The flow's repair took the
failing classes back with the Vt swap and sizing, and sign-off's timing group passed both
configurations: setup +18.2 ps at 813.8 ps and +66.0 ps at 941 ps, hold +5.6 ps at FF and
+18.0 ps at SS, 15.0% SLVT, 58,985 placed cells. The 941 ps figure is only 48 ps better,
because the worst path at 941 ps is a port path whose share of the period grows with it.

Full load at 1.0625 GHz read 28.11 mW, over the release's 27.9 mW goal. ``make
power-breakdown`` put the 1.54 mW over release 1.4 in the registers (+0.88 mW: 1,290 SLVT
flops, 1,014 of them upsized to x2 to x4, against 535 in release 1.4, most of them x1) and in
the logic (+0.63 mW). The tree builder read 19.3 ps of skew against its 15 ps bound::

    [WARNING CTS-0912] The tree of clk_dsp has a skew of 19.3 ps, and routing may add 21.7 ps. That passes -max_skew.

Run 037: the skew bound from the port register window
======================================================

Sign-off holds each port register to 5% of the period from the mean clock arrival, which is
40.7 ps at 813.8 ps. The bound is now half of that, 20 ps, leaving the other half for what
legalizing, routing and the derates add. The tree builder built the same tree (19.3 ps,
latency 303.5 to 322.9 ps), which meets the bound. After the tree the legalizer no longer
moved the registers again, and the repair that followed took a different and cheaper course:

============================ ============ ============
 Figure                       Run 036      Run 037
============================ ============ ============
 Setup at SS, 813.8 ps        +18.2 ps     +15.5 ps
 Hold at FF                   +5.6 ps      +5.2 ps
 Full load at 1.0625 GHz      28.11 mW     27.56 mW
 SLVT                         15.0%        13.9%
 Placed cells                 58,985       58,857
 Hold buffers                 518          490
============================ ============ ============

Run 037 meets every goal of the release and is the release layout.

Run 038: a lower power recovery margin
======================================

Recovery takes setup down to 27 ps at SS (``recovery_setup_margin``), the margin of
release 1.4. A trial at 12 ps (the new grade's +10 ps goal and 2 ps) on run 037's settings
made 4,399 and 1,503 cells smaller in the two downsizing rounds (4,178 and 1,276 in run 037)
and 10,793 cells RVT (10,469), but saved only 0.15 mW at full load (27.41 mW at 1.0625 GHz)
for setup +13.0 ps at 813.8 ps and hold +4.5 ps at FF at sign-off (``--only slack``). The
cells that recovery could still take hold little power, and the upsized SLVT registers of
the critical paths stay. The margin stays at 27 ps.

Path classes before and after
=============================

Release 1.4 is run 035, the release 1.4 layout at 813.8 ps. Release 1.5 is run 037 at
813.8 ps, where no endpoint fails and the table counts the endpoints under 40 ps of slack
(``make path-classes PATH_CLASS_SLACK_MAX=40``, in ``runs/037-path-classes-1.5.tsv``). Both
are the router's reading, set to read like sign-off, which puts the output ports about 27 ps
worse than sign-off does (+24.5 ps against +51.7 ps on run 037) and agrees within 0.6 ps on
the rest.

============================ ============= ============== ============
 Class                        Release 1.4   Release 1.5    Worst path
                              failing,      under 40 ps,   depth, SLVT
                              WNS (ps)      WNS (ps)       cells
============================ ============= ============== ============
 held words                   334, -89.3    29, +33.1      16, 5
 clock gate enables           8, -80.9      3, +28.0       16, 8
 link sample to mixers        93, -97.2     29, +23.1      21, 7
 NCO accumulators             16, -94.8     13, +23.8      19, 10
 CIC integrators              193, -97.7    133, +21.4     16, 4
 CIC combs and output         119, -96.8    81, +22.0      17, 8
 mixer products               113, -96.0    88, +21.7      18, 11
 halfband adders              749, -97.4    454, +21.8     22, 17
 rounding and saturation      91, -90.6     17, +29.7      13, 7
 slot buffer and arbiter      196, -90.4    29, +23.4      19, 2
 register file and status     15, -21.6     83, +29.1      16, 8
 sine table and others        69, -88.2     33, +26.4      14, 3
 input ports                  0, -17.7      42, +15.5      10, 2
 output ports                 1, -7.1       2, +24.5       3, 0
 SRAM inputs                  0, +162.5     0, +221.1      -
 SRAM outputs                 0, +369.3     0, +387.9      -
============================ ============= ============== ============

In release 1.4 an input port path failed too (``m_axis_tready`` into the arbiter, -17.7 ps),
but the endpoints that it reaches fail worse from inside and are counted there.

Every class was served by the flow's repair by slack alone: the Vt swap, sizing and the
rebuilt cones of its setup repair, on the floorplan, placement and clock structure of
release 1.4. No RTL change, no new stage, no multicycle or false path and no change of
placement was needed. The repair left the failing classes at +21 to +34 ps, and the worst
paths of release 1.5 are now the link input ports.

The worst path runs from the link pins into the link sample registers, which sit by the
west pins, with 285 ps of the period left to the block.

Timing, area and the tree
=========================

Release 1.4 is run 034 at 941 ps and run 035 at 813.8 ps. Release 1.5 is run 039 (sign-off,
both configurations). Hold and shift mode do not depend on the grade.

========================================== ===================== =====================
 Figure                                     Release 1.4           Release 1.5
========================================== ===================== =====================
 Setup at SS, functional, 813.8 ps          -97.8 ps              +15.5 ps
 Setup at SS, functional, 941 ps            +29.4 ps              +82.9 ps
 Setup at FF, functional, 813.8 and 941 ps  +140.7 and +184.9 ps  +149.1 and +193.3 ps
 Setup at SS, shift                         +4.08 ns              +3.25 ns
 Hold at SS and FF, both modes              +21.5 and +6.9 ps     +18.6 and +5.2 ps
 Cell area, spares included                 9,169.0 um2           9,375.8 um2
 Placed cells                               56,593                58,857
 LVT, RVT, SLVT                             11.0%, 80.2%, 8.8%    10.2%, 76.0%, 13.9%
 Hold buffers: SRAM inputs, scan hops,      0, 58, 216            0, 104, 386
 other (all)                                (274)                 (490)
 Tree builder's skew and bound              21.4 ps at 15 ps      19.3 ps at 20 ps
 Clock tree cells                           476                   454
 SRAM clock lead at SS                      98 to 131 ps          77 to 87 ps
 Port register skew, SS, TT, FF (limit)     10.9 ps at SS (47.1)  16.6, 12.9, 10.7 ps
                                                                  (40.7)
 Clock pin slew at TT                       37.9 ps               37.8 ps
========================================== ===================== =====================

The faster library mix added hold buffers: 385 other functional paths and one slot buffer
FIFO word need one, against 216, since more of the short paths start at SLVT and upsized
registers. Hold at FF, +5.2 ps, is 1.7 ps below release 1.4's and above the flow's 5 ps
repair margin. The scan hops took 104 buffers (58). No SRAM input needs one: the taps give
77 to 87 ps of lead at SS, over the planned 70 ps. The walk stopped one level below the
root net (``clknet_2_*``), where release 1.4's taps reached the lead only at the root.

Power at both grades
====================

All power is at TT on the flow's routed parasitics with the testbench's activity on the
final netlist, standard cells only. Release 1.4 is run 033 (the same figures as run 034);
release 1.5 is run 039 (``make power-ratio`` and ``make power-ratio-fast``; the breakdown
by ``make power-breakdown`` at 1.0625 GHz).

======================================== ===================== =====================
 Figure at 1.0625 GHz                     Release 1.4           Release 1.5
======================================== ===================== =====================
 Full-load power                          26.565 mW             27.557 mW
 Idle power, share of full load           1.83 mW, 6.88%        1.88 mW, 6.82%
 Partial-load power, share of full load   5.08 mW, 19.12%       5.24 mW, 19.03%
 Registers' clock pins                    5.178 mW              5.273 mW
 Registers' data and outputs              5.031 mW              5.302 mW
 Clock buffers and inverters              476 cells, 3.185 mW   454 cells, 3.223 mW
 Clock gates                              117, 0.171 mW         117, 0.172 mW
 Combinational logic                      11.477 mW             12.050 mW
 Repair and port buffers                  2,740, 1.456 mW       3,681, 1.451 mW
 Hold buffers                             274, 0.067 mW         490, 0.085 mW
======================================== ===================== =====================

The new cells cost 0.99 mW at 1.0625 GHz, 3.7% over release 1.4, mostly in the registers
(+0.37 mW, the upsized SLVT flops of the critical paths) and the logic (+0.57 mW).

At 1.2288 GHz the same runs give:

======================================== ===================== =====================
 Figure at 1.2288 GHz                     Release 1.4 (est.)    Release 1.5
======================================== ===================== =====================
 Full-load power                          not measured          31.743 mW
 Idle power, share of full load           not measured          2.156 mW, 6.79%
 Partial-load power, share of full load   not measured          6.038 mW, 19.02%
 Full load at 80% duty (estimate)                               27.745 mW
 Idle share at 80% duty (estimate)        7.9%                  7.77%
 Partial share at 80% duty (estimate)     20.0%                 19.87%
======================================== ===================== =====================

Full load at 1.2288 GHz is release 1.4's 26.565 mW, plus 0.992 mW for the new cells (both
at 1.0625 GHz), plus 4.186 mW for the faster clock (31.743 against 27.557 mW on the same
layout, 15.2% more for a clock 15.6% faster; leakage does not scale). It is an upper bound:
the locked bench drives the link valid on 49,152 of 53,125 cycles at either clock, which at
814 ps is 1,136.6 MS/s where the link carries 983.04 MS/s, 80% of the cycles. Since full
load is the divisor, the measured ratios are lower bounds. The estimates at 80% duty scale
the power above idle of the full and partial runs by 0.80/0.925 and keep idle as measured
(2.156 + 29.587 x 0.865 = 27.745 mW, and 5.513 mW partial). Both estimated ratios are well
within 15% and 35%. The release 1.4 column gives the plan's estimate from release 1.4's
figures.


Runs 039 and 040
================

``make signoff RECORD=1`` on run 037's build (run 039, commit 72aaf64) signed off both
configurations and wrote their figures to ``runs/signoff.csv``::

    PASS  faults       18 of 18 items passed, 1910 s
    SIGNOFF PASS ddc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS ddc_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks and their twins passed in the same make: the views check at both grades, the
scan shift run and its three twins, the reset run and its twin, the power ratios at both
grades, the Vt mix, the scan chain views and their twins, the floorplan check's twin, the
placed netlist's failing proof, and ``rtl-equiv`` against release 1.4 with its two twins.
It took 118 minutes.

Run 040 is the release. In a fresh clone with an empty build folder (a copy of the lock
beside it), ``make eco views`` built the layout at commit b9fa742 while run 039 recorded.
The clone was then brought to commit bf4227f, which adds the record and documents only, and
``make signoff RELEASE=1`` found every layout stage up to date, with a final DEF
byte-identical to run 037's, and ended::

    PASS  faults       18 of 18 items passed, 1770 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ddc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ddc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    exit 0 after 6417 s

The own checks and twins passed as in run 039, with the same power figures. The parallel
sub-makes of the own checks printed ``mv: cannot stat ...md5.new`` and a false ``changed:``
for three layout stamps in both runs, a race on the stamp's temporary file. No stamp
changed and no stage ran again. CI (``.ci/run`` in a fresh clone with an empty HOME) passed
at commit b9fa742 in 20.5 minutes, beside run 039.

Goals
=====

========================================== ====================== ======
 Goal                                       Figure                 Met
========================================== ====================== ======
 Setup at SS, 1.2288 GHz, at least +10 ps   +15.5 ps               met
 Setup at SS, 1.0625 GHz, at least +25 ps   +82.9 ps               met
 Hold at SS and FF, both grades             +18.6 and +5.2 ps      met
 Full load at 1.0625 GHz, at most 27.9 mW   27.557 mW              met
 Full load at 1.2288 GHz, recorded, split   31.743 mW (above)      met
 Idle and partial ratios, each grade        6.8%, 19.0%; 6.8%,     met
                                            19.0% (7.8%, 19.9%
                                            estimated at 80%)
 SLVT share, within 28%                     13.85% (8.8%)          met
 Cell area, at most 9,900 um2               9,375.8 um2            met
 Spares 1 to 2% of placed cells, all free   990, 1.68%, 45         met
                                            clusters
 Both configurations with ``--release``     SIGNOFF PASS, run 040  met
========================================== ====================== ======

Not checked
===========

- The tables were measured in the working build on run 037's layout (runs 037 and 039).
  Run 040's layout is the same DEF, and its sign-off figures were compared with the record,
  not its breakdowns.
- The idle and partial runs were not broken down by group, at either grade.
- The path class tables are the router's reading, set to read like sign-off; it reads
  output port paths about 27 to 32 ps worse than sign-off and the rest within 0.6 ps.
- Release 1.4's power at 1.2288 GHz was not measured; its column gives the plan's
  estimate.
- The figures of the SRAMs rest on their typical-only view and are estimates.
