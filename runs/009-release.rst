==========================================
Runs 009 and 010: record and release 1.0
==========================================

Cause
=====

The block gave SIGNOFF PASS in run 008. Before release the locked limits gained the
outline frozen at RTL freeze as a goal (a die area between 27,985 and 27,986 um2), and
the release asks that every test behind the design review be seen to catch its case,
that the hand-off views be read back as the chip will read them, and that the scan chains
go out with the views.

Changes
=======

No RTL, constraint or layout script changed, and the layout is byte-identical to run
008's (the same ``7_eco.def``, rebuilt from an empty build folder). What changed:

- 14 faults planted in copies of the RTL, one for each serious review row that a
  testbench run covers, each of which must fail that run (``[[fault]]`` in the sign-off
  configuration, patches in ``tests/cases``).
- The ``enable`` run also disables a carrier in the third slot after a strobe. The
  fault that sends the enable clear's writes to bank 0 passed the run while it used only
  the second slot, whose bank the fault leaves alone.
- The views check (``make views-check``) and the scan chain trace (``make scan-chains``)
  in ``make views``, each with a damaged twin.
- The sign-off configuration gives the scan ports in shift mode the 4 ns that the shift
  constraints give them.
- ``make signoff`` takes RELEASE=1 (``--release``) or RECORD=1 (``--record``), in
  separate runs.

A release compares its figures with the committed record, and sign-off refuses to record
in the same run, so there were two whole runs, each from a fresh clone with an empty
build folder. Run 009 recorded at commit 2cfc38b (``make signoff RECORD=1``), and every
recorded figure came out equal to run 008's, so ``runs/signoff.csv`` did not change. Run
010 is the release, at commit 37e1796::

    make signoff RELEASE=1

Run 010 gave, from ``build/signoff/ddc`` (``"release": true`` in its report)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 143 s
    PASS  slack        36 of 36 items passed, 374 s
    PASS  drc          3 of 3 items passed, 1128 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       14 of 14 items passed, 165 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_output_msps=491.59 ... die_area_um2=27986 ... setup_slack_ns=0.03049
             hold_slack_ns=0.009713 ...
    SIGNOFF PASS ddc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The goals check read a die area of 27,985.67 um2 against the goal of 27,985 to 27,986,
and each of the 14 faults failed its testbench run. Every figure of runs 009 and 010
equals run 008's but the RTL simulation time. The views check passed with all 36
figures within 0.5 ps, and the own checks and their damaged twins behaved as they must
(scan shift through all eight chains, reset of the control outputs from X, Vt mix, power
ratios, scan chain trace, views check). CI (``.ci/run``) passed at commit 2cfc38b in a
fresh clone with an empty HOME in 8 minutes.

Worst paths
===========

The five worst setup paths at SS in func mode (sign-off's ``timing/func/SS/setup.rpt``)
are all in clk_dsp, and all are adder chains in a carrier's filters. In each, the
launching flop's clock arrives 36 to 51 ps after the capturing flop's. On paths 1, 3 and
5 the coefficient flops hang behind the presum clock gate, one tree level deeper than
the product gate of the capturing flops. On path 2 the launching flops sit two buffer
levels below the product gate, and the capturing ones one level below the accumulator's
gate. On path 4 both flops share the comb gate, and the skew lies between two leaves of
its subtree.

=== ======================================= ============================ ======= =============================================
 #   Start and end                           Unit                         Slack   Most of the delay
=== ======================================= ============================ ======= =============================================
 1   ``u_hb1.coefficient[1]`` to             carrier 2, HB1               +30.5   10 full adders, 373 ps of 815 ps, 8 of 22
     ``u_hb1.low_i[26]``                                                          cells in LVT; launch 229 ps, capture 179 ps
 2   ``u_hb1.low_q[0]`` to                   carrier 3, HB1 accumulator   +33.7   33 levels of carry logic (7 MAJ, 6 FA), 836
     ``u_hb1.acc_q[34]``                                                          ps, nearly all SLVT; launch 226, capture 181
 3   ``u_hb2.coefficient[1]`` to             carrier 0, HB2               +34.3   10 full adders, 345 ps of 818 ps, 12 of 25
     ``u_hb2.low_q[26]``                                                          in LVT; launch 229, capture 178
 4   ``u_cic.history3_i[0]`` to              carrier 0, CIC comb          +34.8   14 full adders, 465 ps of 840 ps, 17 of 25
     ``u_cic.out_i[16]``                                                          in LVT; launch 230, capture 193
 5   ``u_hb2.coefficient[1]`` to             carrier 0, HB2               +35.3   12 full adders, 392 ps of 809 ps; launch
     ``u_hb2.low_q[25]``                                                          229, capture 179
=== ======================================= ============================ ======= =============================================

If margin were needed, the first step would be the clock. The presum gates of paths 1, 3
and 5 could be tapped one level higher, as the product gates are, and the capturing
leaves of paths 2 and 4 could be delayed by ``insert_buffer -load_pins`` after the tree.
Either gives back most of the skew. The second is the threshold voltage: paths 1, 3, 4
and 5 still carry 8 to 17 LVT cells, mostly full adders, and a swap to SLVT on the
routed database needs no new routing. Path 2 is already SLVT, so it would need a faster
adder from synthesis (the accumulator is a ripple of majority cells). The CIC comb runs
at the decimated rate, so path 4 could carry a multicycle exception, but only with a
proof or a testbench assertion, and it is not needed.

The five worst hold paths at FF in func mode (``timing/func/FF/hold.rpt``) all end on a
scan flop's SI pin:

=== ======================================= ============================ ======= =============================================
 #   Start and end                           Unit                         Slack   Most of the delay
=== ======================================= ============================ ======= =============================================
 1   ``scan_in[4]`` to ``u_hb1.acc_q[24]``   chain 4 head, carrier 0      +9.7    3 hold buffers, 43 ps; the flop's clock is
                                                                                  15 ps after the mean arrival that the port's
                                                                                  0 ps minimum counts from
 2   carrier 1 ``g_entry[2].data[51]`` to    scan hop between two         +10.2   clock to QN, 39 ps, with no buffer; the
     carrier 2 ``g_entry[1].data[51]``       carriers' slot buffers               capture clock is 17.5 ps later
 3   ``scan_in[5]`` to ``u_hb1.acc_q[11]``   chain 5 head, carrier 0      +10.3   as 1, 44 ps of buffers
 4   ``u_hb2.coefficient[4]`` to             scan hop in carrier 3, HB2   +10.3   clock to QN of an SLVT x4 flop, 24 ps; the
     ``u_hb2.coefficient[5]``                                                     capture clock is 22.5 ps later
 5   ``scan_in[6]`` to                       chain 6 head, carrier 0      +10.6   as 1, 54 ps of buffers
     ``u_cic.history1_q[27]``
=== ======================================= ============================ ======= =============================================

They sit at about 10 ps because the routed repair aims at a 12 ps hold margin. More
margin would come cheapest on the scan paths: one more buffer at each ``scan_in`` port,
and chains stitched so that they do not cross carriers (path 2). All ten hold paths in
the sign-off report, five in each clock, end on SI pins.

Hold buffers
============

Run 008, and runs 009 and 010 with the same layout, added 2,524 hold buffers: 1,168 at
the clock tree stage, 1,089 after global routing and 267 after routing, 4.4% of the
57,328 placed cells. ``flow/lib/hold_classes.py`` follows each buffer's output to the pins that it
serves and counts it to the first class that it reaches (``make hold-classes``):

===================== ========== ============ ===== === =====
Class                 Clock tree Global route Route ECO Total
===================== ========== ============ ===== === =====
scan SI hop           753        750          259   0   1,762
SRAM input            330        128          8     0   466
slot buffer FIFO word 0          3            0     0   3
other functional      85         208          0     0   293
all                   1,168      1,089        267   0   2,524
===================== ========== ============ ===== === =====

- Scan SI hops take 70%. A hop from QN to the next flop's SI has no logic, so a
  capturing clock that arrives 20 ps or more after the launching one needs a buffer at
  FF. Of the 9,905 hops inside one unit, 9% needed a buffer; of the 1,019 between units
  of one carrier, 41%; of the 588 between carriers, 40%. The units' clock gates put them
  on different branches of the tree, and the stitch orders flops by place, not by branch.
  Each ``scan_in`` port needs two buffers, since its 0 ps minimum delay counts from the
  mean clock arrival.
- SRAM inputs take 18%. The SRAM's view asks 50 ps of hold on every input at every
  corner (55 ps with the 10% derate of a typical-only view), more than a flop's clock
  to output at FF. The SRAM clocks are tapped about 30 ps early, which leaves one or two
  buffers on most write-data and address pins.
- Slot buffer FIFO words take 3. SRAM read data goes straight into a FIFO entry, and
  the SRAM's own clock to output, over 200 ps, leaves no hold problem.
- Other functional paths take 12%. Most are the halfbands' delay lines (``even_*`` and
  ``odd_*``), whose registers shift into each other with no logic between them and sit
  behind different clock gates, and the link port registers (``u_link_in.sample_data``,
  24 buffers), whose 0 ps minimum input delay counts from the mean arrival.

Not checked
===========

The SRAM timing, SRAM power and IR drop rest on the SRAM's typical-only view and are
estimates. The RTL comparison rests 1,322 of 35,272 compare points on random cycles. The
views check compares the link, AXI, strobe and APB arcs and the clock insertion, but not
the reset and scan ports' arcs, minimum period, pulse width or pin capacitances, and its
chip netlist is the project's own, not the modem's. The worst paths above are from run
010's sign-off reports, whose setup and hold reports are identical to run 008's, and the
hold buffers were counted on the same layout. No change was made to gain margin.