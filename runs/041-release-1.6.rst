===========================================================
Runs 041 to 045: release 1.6, the wide-memory derivative
===========================================================

Release 1.6 adds ``ddc_wide``, the block with one ``fakeram_256x128`` per carrier in place of
two ``fakeram_256x64``, beside the base design, which stays as released in 1.5. Run 041 was
the derivative's first layout, on the base design's repair margins, run 042 the same with
its repair aimed at 30 ps, run 043 a trial with power recovery stopped at 35 ps that was not
kept, run 044 signed off run 042's layout with ``--record``, and run 045 is the release run.
Two defects of release 1.5 were found and fixed first.

Read first: output ports in the router
======================================

The path class report of release 1.5 (run 037) read the output ports 27 to 36 ps worse than
sign-off, ``scan_out[5]`` at +24.5 against +51.3 ps at 813.8 ps. Both timers were loaded with
sign-off's own netlist, parasitics and constraints and the worst port path was reported arc by
arc. Everything agrees within 0.2 ps apart from the capture side. Each output budget is a
``set_output_delay -reference_pin`` on the register nearest the mean clock arrival. Sign-off
takes that pin's late arrival for setup and its early arrival for hold, with no reconvergence
credit. The router treats the pin as a capture clock: the early arrival for setup and the late
for hold, less the credit for the tree that the launching register shares with it::

    router                                                 sign-off
     1077.6056 ^ u_hb1.acc_i[32]$_DFF_P_/CLK (early)        1121.5093 ^ u_hb1.acc_i[34]$_DFF_P_/CLK (late)
       -28.0000 clock uncertainty                            -28.0000 clock uncertainty
         7.5372 clock reconvergence pessimism                  0.0000 clock reconvergence pessimism
     -325.5200  output external delay                       -325.5200  output external delay
      113.1630  slack (MET)  scan_out[3]                     149.5183  slack (MET)  scan_out[3]

So every output reads worse by the reference pin's early-to-late spread (43.8 ps at SS) less
the credit: 31.2 ps on the AXI outputs, 36.4 ps on ``link_resync``, 7.9 to 36.5 ps on the
scan outputs and 3.4 to 7.5 ps on the pclk outputs. The gap came with commit b9fa742, which
moved the path class report from OpenSTA to the router; the earlier script run in OpenSTA on
the same files reproduced the old report row for row.

The cause is the router's reading of a reference pin, not the constraints.
``tools/timing.tcl``, which the path class report sources, now restates each such output
delay on the plain clock edge with sign-off's arrival taken off, in a session of one corner.
The report then reads every one of the 112 outputs within 0.2 ps of sign-off (``scan_out[3]``
+149.47 ps against +149.52). The layout stages load two corners, where one value cannot hold
both corners' arrivals, so they keep the router's reading. The base design keeps its released
settings and DEF. For the derivative at 941 ps the router's pessimism falls on output paths
that sign-off reads at +68.6 ps or more at SS (``link_resync``, run 044), so even 36 ps worse
they stay above its 30 ps repair margin, and the repair does not work on them. The fix was not
put into the derivative's stages for that reason. The base design takes a two-corner form of
it at its next layout.

Read first: the stamps' temporary file
======================================

Runs 039 and 040 printed ``mv: cannot stat ...md5.new`` and a false ``changed:`` for three
stamps. The own checks run in parallel sub-makes, and each re-evaluates the layout stages'
stamps. The stamp recipe wrote ``$@.new`` in one shell and compared and renamed it in the
next, so one make could rename a file that another was still writing. Twelve concurrent makes
of one stamp on unchanged inputs gave 11 false ``changed:`` lines and 11 ``mv`` errors. Each
stamp now writes a file named by its shell's process ID and compares and renames it in the
same shell; the same twelve makes gave none.

The derivative's RTL and its port comparison
============================================

``rtl/wide/`` holds the derivative's SRAM wrapper and slot buffer. The locked testbench passes
its 12 runs on the derivative in the simulator and in Verilator, and in sign-off (16 of 16,
491.59 MS/s). ``make port-compare`` runs the 12 runs and the directed set
``tb/ddc_port_cases.sv`` on both file lists and compares every output port in every cycle of
both clocks: all 13 alike. In the derivative's directed run a write waits for the port in 115
cycles, a read takes a waiting write's data in 4 (one in each odd-slot case) and a FIFO entry
loads from the second-pair register in 1,461. The locked testbench's runs never reach the
bypass. The twin with the bypass removed differs at ``m_axis_tdata`` at clk_dsp cycle 51,941.

Each of the nine planted faults of the derivative was run on the 12 bench runs in the
simulator before sign-off: the six slot buffer faults fail the runs that their base design
counterparts fail, the write-first and second-pair faults fail the workload and datapath runs
among others, and the last-pair read passes every bench run and fails the directed
comparison.

Layout runs 041 to 043
======================

Run 041 built the derivative with the base design's settings apart from the SRAM, the macro
places and the pins, at 941 ps. It closed with no overflow and no DRC, but sign-off read setup
+21.4 ps at SS, under the release's +25 ps goal. The path class report put the carriers' data
path at the repair's stopping point: CIC integrators +21.3 ps, halfband adders +21.8, mixer
+23.4, CIC combs +24.2, link fan-out +24.6, NCO +26.1 ps, every class 15 to 30 cells deep. The
base design is built against 813.8 ps, so its repair's 10 ps margin leaves it some 80 ps at
941 ps; the derivative is built against its own clock, where 10 ps is all it keeps. Run 042
aims the repair after the tree and after both routings at 30 ps, stops power recovery at
30 ps and has the ECO mend what is left under 25 ps.

In run 042 the repair reached +38.6 ps after routing, downsizing took it to its 30.0 ps floor,
and rerouting the nets that downsizing had changed lost 4.5 ps (+25.5 ps, +25.0 ps at the end).
Sign-off read +28.8 ps. Run 043 tried a 35 ps floor for downsizing, to leave room for that
reroute: +31.0 ps in the flow and +34.7 ps in sign-off (``--only slack``). Run 042 meets the
goal, so its settings stayed and run 043's power was not measured.

================================ ============ ============ ============
 Figure                           Run 041      Run 042      Run 043
================================ ============ ============ ============
 Repair, recovery margin          10, 27 ps    30, 30 ps    30, 35 ps
 Setup at SS, flow                +18.8 ps     +25.0 ps     +31.0 ps
 Setup at SS, sign-off            +21.4 ps     +28.8 ps     +34.7 ps
 Hold at FF, sign-off             +7.3 ps      +6.0 ps      +6.2 ps
 Placed cells                     58,921       58,949       58,950
 Cell area                        9,512 um2    9,506.5 um2  9,509.1 um2
 SLVT share                       8.3%         9.0%         9.2%
 Full load at TT                  26.78 mW     26.84 mW     not measured
================================ ============ ============ ============

The first global route of each run overflowed about 6,500 tracks, most in the channel beside
the two top macros, where four carriers' read data and FIFOs meet; the router's reroute passes
cleared it to 0 (the base design's first pass overflows about 590). The tree builder read
22.4 ps of skew in run 041 against its 20 ps bound and passed it, and sign-off's port register
skew is 7.3 ps at SS in run 042, against 47.1 ps allowed.

Sign-off of the derivative (run 044)
====================================

``signoff run signoff/ddc_wide.toml --record`` on run 042's layout gave SIGNOFF PASS, 29
checks passed (frozen, antenna, rebuilt and levels not applicable, record written). The nine
planted faults were caught: the six slot buffer faults and the write-first and second-pair
faults by their bench runs, and the last-pair read by the port comparison's directed set. The
own checks passed on the same layout, with their twins failing as they must (``make -j6
own-checks-wide``, 28 minutes).

=========================================== ======================= =======================
 Figure                                     Base design (run 039)   Derivative (run 044)
=========================================== ======================= =======================
 Setup at SS, FF (941 ps)                   +82.9, +193.3 ps        +28.8, +190.7 ps
 Hold at SS, FF                             +18.6, +5.2 ps          +19.6, +6.0 ps
 Setup at SS, shift                         +3.25 ns                +3.24 ns
 Full load at TT, standard cells            27.56 mW                26.84 mW
 Idle and partial load                      6.8% and 19.0%          6.4% and 18.8%
 SLVT, LVT, RVT                             13.9, 10.2, 76.0%       9.0, 10.0, 81.0%
 Cell area, spares included                 9,375.8 um2             9,506.5 um2
 Placed cells (spares)                      58,857 (990)            58,949 (990)
 Synthesis cells, registers                 53,640, 11,532          54,496, 12,056
 Starting utilization                       54.7%                   55.4%
 Hold buffers: SRAM inputs, scan, other     0, 104, 386             0, 68, 475
 SRAM clock lead at SS                      77 to 87 ps             110 to 113 ps
 Port register skew at SS, TT, FF           16.6, 12.9, 10.7 ps     7.3, 6.1, 6.4 ps
 Clock pin slew at TT                       37.8 ps                 39.9 ps
 IR drop VDD, VSS (SRAM per macro)          0.34, 0.29% (1.5 mW)    0.45, 0.38% (3.0 mW)
 Scan chains on clk_dsp                     1,634 or 1,635          1,709 or 1,710
=========================================== ======================= =======================

The derivative has 524 more registers than the base design, nearly all of them each
carrier's two 64-bit pair registers (the second pair read and the first pair written) and the
shared port's flags. Its setup sits lower because it is built against 941 ps, and its power is
lower for the same reason, since the base design's layout carries the cells that 813.8 ps
needs. The router still does not time the FF library's unconditional XOR2 and XNOR2
group. Sign-off reads hold at FF through those cells at +20.7 ps on the derivative (``make
FLOW_BLOCK=ddc_wide xor-hold`` on run 044's files, both modes). The
SRAM figures (IR drop, the SRAM's share of sign-off's 40.03 mW) rest on the typical-only view
and are estimates.

Goals of release 1.6
====================

=============================================== ============================== =======
 Goal                                            Derivative (runs 042 and 044)  Met
=============================================== ============================== =======
 Setup at SS, 941 ps, sign-off, at least +25 ps  +28.8 ps                       met
 Hold at SS and FF                               +19.6 and +6.0 ps              met
 Full-load standard-cell power at TT, at most    26.84 mW                       met
 27.56 mW (``make power-ratio``)
 Idle and partial-load ratios within 15% and     6.38% and 18.80%               met
 35%
 SLVT share within 28%                           9.01%                          met
 Cell area, spares included, at most 9,900 um2   9,506.5 um2                    met
 Spare cells 1 to 2% of placed cells, all free   990 (1.68%), all free          met
 Pins against the base design's LEF              212 shapes identical           met
 Ports against the base design                   alike in all 13 runs           met
=============================================== ============================== =======

The base design's final DEF rebuilt byte-identical to run 040's in every build of this
release (the working build, after the flow's changes, and the release clone from an empty
build folder).

CI
==

CI now runs the derivative's bench, coverage and mutants, its flow through placement with the
equivalence proof (31 s), the floorplan check's twin and the early sign-off, its pin table and
the port comparison, beside the base design's checks under ``make -j6``. Release 1.5's CI took
13.4 minutes alone and 20.5 beside a sign-off run; its longest chain was sign-off's bench,
coverage and mutant checks. The derivative's checks are a second chain of about the same
length that runs beside it, so the time grows by the contention, not by their sum. At commit
c529df8 ``.ci/run`` passed in 18.7 minutes (1,120 s) in a fresh clone with an empty HOME,
beside sign-off run 044 and the release clone's layouts.

Release run (run 045)
=====================

In a fresh clone with an empty build folder (a copy of the lock beside it), ``make layouts``
was begun at commit 6bc661e. Its ``layout-base`` target named ``eco views`` as prerequisites,
which under ``-j2`` ran side by side: the views' make took the final stage's layout for the
views, because the ECO's database did not exist yet, and ran the derivative's stages beside
the ECO's make. The base design's final DEF of that build was already byte-identical to run
040's. The build was stopped, each design's views now follow its ECO in a make of their own
(commit c529df8), and ``make layouts`` finished there, with the base design's stages kept and
the derivative's and the views rebuilt. The clone was then brought to commit 148c92a (record
and documents only).

``make signoff RELEASE=1`` (163 minutes, exit 0) found every layout stage up to date, with no
``changed:`` line and no ``mv`` error from the own checks' parallel sub-makes, and gave::

    SIGNOFF PASS ddc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ddc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ddc_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with faults 18 of 18 and 9 of 9 and the record 17 of 17 in each configuration. Both designs'
own checks passed and their twins failed as they must, with the same figures as runs 039 and
044 (full load 27.556, 31.743 and 26.840 mW). The final DEFs are byte-identical to run 040's
(base design, md5 a977190a) and run 042's (derivative, md5 eda26848).

What was not run: no proof of the two designs' ports beyond the 13 simulated runs, no power
figure for run 043, and no two-corner form of the router's output port fix.
