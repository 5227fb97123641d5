===============================
Runs 024 to 026: release 1.2
===============================

Release 1.2 is a new layout of the release 1.1 function, from the folded sources and the flow
of runs 014 to 024: scan chains stitched by clock branch, a longer SRAM clock lead, a BUFx8
tree root with a 15 ps skew bound, hold repair after routing aimed at 6 ps, power recovery
after routing and 990 spare cells. Run 024 built it in the working build and recorded its
figures with ``make signoff RECORD=1``; run 026, ``make signoff RELEASE=1`` from a fresh
clone of commit 96f9962 with an empty build folder, signed it off.

Power recovery
==============

Downsizing by slack made 2,957 cells smaller in its first round and 912 in its second, and
the threshold swap changed 8,832 cells to RVT. Both judged setup with the flow's own
constraints, which leave the scan enable free. On run 024 the flow's extraction read
functional setup at +13.2 ps where those constraints read +24.4 ps, through the halfbands'
coefficient logic, so run 025 repeated the recovery with the enables held low. It kept
functional setup at +23.5 ps in the flow, but the flow's constraints then read +6.0 ps, and
sign-off had meanwhile read run 024 at +27.2 ps at SS, 14 ps above the flow's functional
figure. Run 025 was therefore dropped, and the release is run 024's layout. The difference
between the flow's extraction and sign-off's on these paths is larger than the 5 to 7 ps of
earlier releases, and is not explained yet.

Before and after
================

Release 1.1 is run 012. Power is at TT from the testbench's runs on each release's own
netlist (``make power-ratio``). Cell figures give the spares apart.

==================================== ================ ================
 Figure                               Release 1.1      Release 1.2
==================================== ================ ================
 Placed cells (spares apart)          57,459           55,838 (+990)
 Cell area                            9,245.8 um2      9,195.5 um2, spares included
 Hold buffers                         2,524 (run 010)  448
   on scan SI hops                    1,762 (run 010)  72
   on SRAM inputs                     466 (run 010)    82
   slot buffer FIFO words and other   296 (run 010)    294
 Clock tree and gate cells            573 (run 013)    530
 Setup slack at SS                    +30.5 ps         +27.2 ps
 Hold slack at FF and SS              +9.1, +22.7 ps   +7.0, +22.0 ps
 Full-load power at TT                28.34 mW         27.75 mW
 Idle, partial load                   9.2%, 21.3%      10.2%, 22.2%
 Spare cells                          none             990 (1.78%)
 clk_dsp scan chains                  1,633 to 1,640   1,634 or 1,635
==================================== ================ ================

Full-load power at TT by group, on run 024's layout and its own workload activity (``make
power-breakdown``), against run 013, the first layout of the same sources:

==================================== ============ ============
 Group                                Run 013      Run 024
==================================== ============ ============
 clock buffers and inverters          3.248 mW     3.407 mW
 clock gates                          0.185 mW     0.170 mW
 registers, clock pin                 6.144 mW     6.052 mW
 registers, data and output           5.173 mW     5.021 mW
 combinational logic                  11.690 mW    11.484 mW
 hold buffers                         0.275 mW     0.071 mW
 repair and port buffers              1.544 mW     1.548 mW
 spare cells                          none         0.000 mW
 standard cells                       28.259 mW    27.752 mW
==================================== ============ ============

By unit the halfbands take 43% (HB2 6.105 mW, HB1 5.860 mW), the CIC 5.290 mW, the mixers
3.769 mW and the clock tree 3.407 mW. The recovery and the smaller hold buffer count took
0.9 mW from logic, registers and hold buffers, and the balanced tree gave 0.16 mW of it
back.

Goals
=====

=============================================== =========================== =======
 Goal of release 1.2                             Figure                      Met
=============================================== =========================== =======
 scan-hop hold buffers at most 440               72                          yes
 full-load power at most 26.92 mW                27.75 mW (-2.1%)            no
 idle and partial ratios within 15% and 35%      10.2% and 22.2%             yes
 cell area at most 9,245.8 um2, spares included  9,195.5 um2                 yes
 setup at SS at least +25 ps                     +27.2 ps                    yes
 hold met at SS and FF                           +22.0 and +7.0 ps           yes
 spares 1 to 2% of the placed cells              990, 1.74%                  yes
 no point more than about 20 um from a cluster   14.7 um west of the SRAMs,  partly
                                                 32.6 um in the channel
 every limit, the throughput, the own checks     SIGNOFF PASS, 491.59 MS/s   yes
=============================================== =========================== =======

The power goal was tried three ways, each from the breakdown: a smaller tree root (run
019, 0.26 mW), downsizing by slack and the swap to RVT by slack (run 024, 0.53 mW on run
013's layout). A swap of RVT cells to the kit's SRAM threshold flavour took another 0.55 mW
on run 013's layout in a trial outside the flow, but setup at SS fell to +9.4 ps on the
flow's extraction, and the flavour would be new to the views, the GDS merge and the Vt
check, so it was not taken. What limits the figure is the design: the registers' clock
pins, data and outputs take 40% and the arithmetic of the halfbands, CIC and mixers most of
the rest, and it all runs at full rate under full load. The registers see 43% of clock
edges on average and 1,100 are never gated, so finer clock gating in the RTL is what is
left.

Sign-off
========

Run 024, ``make signoff RECORD=1`` in the working build, 63 minutes:

::

    PASS  slack        36 of 36 items passed
          setup/func/SS 0.027196 ns, g_carrier[3].u_carrier.u_hb2.low_q[0] to acc_q[35]
          hold/func/FF 0.007025 ns, g_carrier[2].u_carrier.u_hb1.low_q[0] to low_i[0]/SI
    PASS  clocks       16 of 16 items passed
          port_skew/func/SS/clk_dsp 0.011434 ns (at most 0.04705); 0 of 111 port registers over
          slew/func/TT 39.392 ps (at most 60)
    PASS  ir           drop/VDD 0.33086 %, drop/VSS 0.32729 % (at most 2)
    PASS  rtl          10219 of 11540 registers' next states proved, 0 differences in
                       64 random runs of 20000 cycles
    PASS  faults       17 of 17 items passed
    SIGNOFF PASS ddc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Run 026, ``make signoff RELEASE=1`` in a fresh clone of 96f9962 with an empty build folder
and a copy of the locked files beside it, so that the lock check ran, 70 minutes. The flow
gave the same figures as run 024 (setup +24.4 ps at SS and hold +7.1 ps at FF in the flow,
56,828 cells, 9,195.5 um2):

::

    PASS  lock         3 of 3 items passed
    PASS  faults       17 of 17 items passed
    PASS  record       17 of 17 items passed
    figures: ... cell_area_um2=9195.5 ... power_mw=41.759 ... setup_slack_ns=0.027196
             hold_slack_ns=0.00702 ...
    SIGNOFF PASS ddc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks gave 27.753 mW at full load, idle 10.18% and partial 22.19%, SLVT 8.65%,
eight chains of 1,634 or 1,635 and 88 flops traced and shifted with 990 spares skipped,
every views-check figure within 0.6 ps, and every damaged twin failed as it must.

Not checked
===========

- The flow's extraction and sign-off's differ by 14 ps on functional setup of the halfband
  paths in run 024 (+13.2 against +27.2 ps). Earlier releases saw 5 to 7 ps. The cause was
  not found.
- The SRAM timing, power and IR drop rest on the SRAM's typical-only view and are
  estimates.
- The spare cells have not been used in a metal-only ECO; the flow's ECO stage was run on a
  copy with raised margins (364 hold buffers added) and left all of them in place.
