=======================================================
Run 013: the first layout of the folded sources, read
=======================================================

Run 013 is the release 1.0 flow, unchanged, on the sources with release 1.1 folded in
(commit 9c43c59, 8 threads). It reached ``7_eco`` in about six minutes with setup
+29.4 ps at SS and hold +11.7 ps at FF on the flow's own extraction, 58,013 placed cells
and 9,312.0 um2. Before changing the flow we read where its hold buffers, power and worst
setup paths come from. The tables come from ``make hold-classes``, ``make clock-report``
(scan hops and SRAM inputs at FF, setup paths at SS) and ``make power-breakdown``.

Hold buffers
============

Run 013 has 2,602 hold buffers, 4.5% of its placed cells.

====================== =========== ============= ====== ======
 Class                  Clock tree  Global route  Route  Total
====================== =========== ============= ====== ======
 scan SI hop            913         945           233    2,091
 SRAM input             220         50            0      270
 slot buffer FIFO word  2           2             0      4
 other functional       70          164           3      237
====================== =========== ============= ====== ======

Scan hops
---------

The stitch snaked seven columns by location, so a chain crossed from one clock gate's
branch to another's wherever two such branches touched. We classed each of the 11,532
hops by the clock leaf and clock gate of its two flops, in shift mode at FF:

============================ ====== ============= =============== ==========
 Hop                          Hops   Hold buffers  Capture trails  By (mean)
============================ ====== ============= =============== ==========
 same clock leaf              7,482  94            3,696           0.2 ps
 same clock gate, other leaf  1,250  77            628             0.9 ps
 different clock gates        2,792  1,903         1,386           5.4 ps
 from a scan_in port          8      17            0               0 ps
============================ ====== ============= =============== ==========

A quarter of the hops crossed clock gates, and they carried 91% of the scan-hop hold
buffers. The hops with most buffers show why. The leaves behind a clock gate trail the
ungated tree's leaves by 10 to 15 ps at FF, because the gate and the buffer after it add
a stage that the tree builder balances only coarsely, and the CIC's comb branch trails
its integrator branch by about 13 ps:

======== ============= ============== ======== =================================================
 Buffers  Launch clock  Capture clock  Skew     Hop (launch gate to capture gate)
======== ============= ============== ======== =================================================
 3        133.2 ps      146.9 ps       13.7 ps  carrier 1 ``u_cic.integrator4_q[8]`` to
                                                ``history1_q[8]`` (integrator gate to comb gate)
 3        125.9 ps      141.1 ps       15.2 ps  carrier 0 ``enable_q`` (ungated) to carrier 1
                                                ``u_hb1.odd_q[3][5]`` (odd gate)
 3        135.6 ps      142.5 ps       6.9 ps   carrier 0 ``u_hb1.low_i[0]`` to ``presum_i[1]``
                                                (product gate to presum gate)
======== ============= ============== ======== =================================================

A scan flop's clock-to-QN at FF is about 40 ps and the SI hold need, with the 8 ps
uncertainty and the repair's 12 ps aim, leaves little room for any trailing capture.

SRAM inputs
-----------

The clock script had moved each SRAM's clock gate up the tree so that the SRAM clock led
the mean of its launching registers by 30 ps, with the arrivals taken at SS. At FF that
lead was about 20 ps against the mean and only 7 to 12 ps against the earliest launching
register, which is the one that sets hold:

===================== ========= ============== ================== ========= ===============
 SRAM (carrier, bank)  Clock     Launch (mean)  Launch (earliest)  Hold WNS  Setup WNS (SS)
===================== ========= ============== ================== ========= ===============
 0, 0                  117.1 ps  136.9 ps       124.6 ps           13.5 ps   482.4 ps
 1, 1                  122.1 ps  137.9 ps       124.2 ps           16.4 ps   497.9 ps
 2, 0                  109.5 ps  138.2 ps       127.2 ps           12.9 ps   458.4 ps
 3, 0                  114.4 ps  133.4 ps       123.6 ps           14.9 ps   465.5 ps
===================== ========= ============== ================== ========= ===============

The SRAM's hold arc is 50 ps in its typical-only view, derated here by 10%, so these
figures are estimates. The worst hold path, from carrier 2's pairing register
``pair_word[56]`` into ``wd_in[56]``, launches at 119.1 ps, takes 41.6 ps through the flop
and 15.0 ps through an inverter, against an SRAM clock at 109.5 ps plus 50 ps of hold and
8 ps of uncertainty. Setup into the SRAMs has 450 ps or more to spare at SS, so the lead
can grow.

Setup
=====

The worst setup paths at SS are the halfband accumulators, a single clock gate on both
ends (carrier 0 ``u_hb1.acc_q[0]`` to ``acc_q[33]``, +29.4 ps, skew 0.4 ps). Paths
between the presum and product gates of HB1 and HB2 follow at +32.9 to +34.4 ps with the
capture clock 11 to 25 ps early, and paths from the product to the accumulator gate gain
up to 20 ps the other way. In run 013 the worst paths are therefore set by the adders
themselves. Skew across gates costs the next group about 15 ps, which balancing would
give back only to paths that are not the worst.

Power
=====

Full-load power at TT, by group and by unit, from the workload's activity on run 013's
netlist (``make power-breakdown``):

============================ ======= ========== ======
 Group                        Cells   Power      Share
============================ ======= ========== ======
 clock buffers and inverters  473     3.248 mW   11.5%
 clock gates                  100     0.185 mW   0.7%
 registers, clock pin         11,532  6.144 mW   21.7%
 registers, data and output   11,532  5.173 mW   18.3%
 combinational logic          40,517  11.690 mW  41.4%
 hold buffers                 2,602   0.275 mW   1.0%
 repair and port buffers      2,789   1.544 mW   5.5%
 standard cells                       28.259 mW
 SRAMs (apart, an estimate)   8       2.301 mW
============================ ======= ========== ======

The clock nets that the clock buffers and gates drive take 2.162 mW of switching power,
most of the clock group. By unit, the two halfband filters take 44% (HB2 6.315 mW, HB1
6.077 mW), the CIC 5.400 mW, the mixers 3.826 mW and the clock tree 3.248 mW; the
sine tables, slot buffers, NCOs and register file take 0.4 to 0.8 mW each, and the rest
less. The idle and partial-load ratios were 8.83% and 20.98% (``make power-ratio``).

Hold buffers are about 1% of the power, so cutting them is an area and routing gain more
than a power one. The 5% that the release aims at (1.34 mW here) has to come from the
combinational logic and repair buffers, which recovery by slack can shrink, and from the
clock tree: every clock gate drives its branch through a BUFx24, the tree's root cell,
which is far larger than a branch of 20 to 60 registers needs.

What follows
============

- Stitch each clock's flops by clock gate, and within a gate by clock net, so that a hop
  crosses a gate only where a chain must leave one (run 014).
- Lead each SRAM's clock against its earliest launching register, and by enough to meet
  the 50 ps hold at FF (run 014).
- Recover power where the breakdown points (see run 015).
