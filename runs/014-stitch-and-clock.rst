========================================================================
Runs 014 to 019: scan stitch by clock branch, SRAM clock lead, tree root
========================================================================

These runs put the reading of run 013 into the flow, one change at a time, on the same
netlist and 8 threads. Power is at TT on run 013's workload activity (``make
power-breakdown``'s script pointed at each layout), so it compares layouts; the release
run gives the figure of the final netlist with its own activity.

Scan stitch (run 014)
=====================

Run 013 stitched seven columns by location, and 2,792 of its 11,532 hops crossed from one
clock gate's branch to another's. The stitch now walks one path through each clock's
flops: the clock gates in nearest-neighbour order from the first ``scan_in`` pin, and within a
gate its clock nets, each in a snake by location. The clk_dsp path is cut into seven chains
of 1,634 or 1,635 flops, with synchronizers kept whole as before. The chains stay on the
same ports, and chain 7 keeps the 88 pclk flops. The flop-to-flop wire estimate grew from
15,976 to 22,790 um, because a gate's flops are now visited together even where another
gate's lie between them.

============================== =============== ===============
 Hop                            Run 013         Run 014
============================== =============== ===============
 same clock leaf                7,482 (94)      9,555 (108)
 same clock gate, other leaf    1,250 (77)      1,877 (108)
 different clock gates          2,792 (1,903)   92 (28)
 from a scan_in port            8 (17)          8 (7)
============================== =============== ===============

Hops, with their hold buffers in brackets, in shift mode at FF. The scan-hop hold buffers
fell from 2,091 to 251, against a goal of 440.

SRAM clock lead (run 015)
=========================

The clock script now aims each SRAM clock 70 ps at SS ahead of the earliest of its
launching registers, not 30 ps ahead of their mean. The SRAM clock gates moved up to the
second level of the tree, the SRAM-input hold buffers fell from 429 to 62, and every SRAM
input kept over 9 ns of setup in shift mode and over 350 ps in functional mode at SS.

Clock tree root (runs 016 to 019)
=================================

Run 015's tree builder gave a different tree from run 013's on almost the same placement:
621 cells in place of 473, a latency of 255 to 272 ps in place of 207 to 245, and setup at
SS fell to +22.8 ps. Every clock gate's branch starts with the tree's root cell, a BUFx24,
which drives two or three leaf buffers there. We tried the cluster settings and the root
cell:

==== ================================== ====== =========== ========= ========= ==========
 Run  Tree settings                      Tree   Latency     Setup SS  Hold      Full load
                                         cells  (ps, SS)    (ps)      buffers   (mW)
==== ================================== ====== =========== ========= ========= ==========
 013  release 1.0 (root BUFx24)          473    207 to 245  +29.4     2,602     28.26
 015  the same, after the stitch         621    255 to 272  +22.8     887       not read
 016  clusters of 32 sinks within 50 um  709    278 to 299  +30.1     not read  28.79
 017  root BUFx12                        382    215 to 251  +25.1     not read  28.20
 018  root BUFx12, no BUFx16f            391    251 to 268  +32.7     792       28.15
 019  root BUFx8                         409    227 to 259  +31.9     536       27.90
==== ================================== ====== =========== ========= ========= ==========

Run 019 is kept: the tree draws 2.99 mW in place of 3.25, the hold buffers fall to 536
(230 on scan hops, none on SRAM inputs), and setup at SS is +31.9 ps on the flow's
extraction. Its worst setup path runs from HB1's presum gate to its product gate with
8.5 ps of skew against it; the accumulator loops follow within 2 ps with none, so
balancing the gated branches further would gain little.

============================= ========= =========
 Figure                        Run 013   Run 019
============================= ========= =========
 Placed cells                  58,013    55,823
 Cell area                     9,312.0   9,133.9
 Hold buffers                  2,602     536
 Setup WNS at SS (flow)        +29.4     +31.9
 Hold WNS at FF (flow)         +11.7     +11.1
 Full-load power at TT (mW)    28.26     27.90
============================= ========= =========

Not checked in these runs: sign-off, the own checks, and power with each layout's own
activity.
