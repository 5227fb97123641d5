=================================================
Runs 011 and 012: STATUS.SATURATED, release 1.1
=================================================

Cause
=====

Release 1.0 clips a carrier's output at -32,768 and 32,767 without telling anyone, and the
front end's gain control needs to know. Each carrier gets a sticky SATURATED bit in
STATUS, and ID gets a REVISION field so that software can tell the releases apart. The
block was already released, so the change is an ECO on the released routed layout
(``7_eco``), not a new run of the flow, and the 1.0 RTL, constraints and flow still
rebuild and sign off release 1.0.

The change
==========

The RTL change is ``eco/rtl.patch``, applied to a copy of the sources under
``build/eco/src``. The rounding stage registers a clip flag beside its output (on its
own gated clock), the slot buffer registers the event for a sample that it takes, and
the register file gets the fourth STATUS bit. That is twelve new flops. The ID constant
changes too, so two bits of the APB read register and bit 3 of the bridge's read
register change their next state (``eco/changed_registers.txt``).

``make eco-layout`` synthesizes the patched RTL with the release's script and runs
``eco/make_patch.py``, which copies the fan-in cones of those 15 registers from the new
netlist into the released one. A cone stops at registers, ports, SRAM outputs and at any
net that the released netlist already has. Such a net is found by equal values on 6,144
random patterns (drawn by bus, at 1/16, 1/2 or 15/16 ones, so that decodes of all-zero
and all-one words are reached) and must have the same structural support. Each target's
new input is then rebuilt from the patch and compared on 24,576 fresh patterns, and a
target that differed would be copied whole. Gates left without a load are removed. The
stage (``flow/lib/function_eco.tcl``) then:

- places the new cells with every released cell locked, and puts each new flop, a scan
  flop of its neighbour's master, on that neighbour's clock leaf and scan enable and
  just ahead of it in its chain;
- repairs slew, hold and setup only where they miss, with every released cell held;
- routes the nets whose pins changed, and nothing else;
- fills, writes the netlist, DEF, GDS and SPEF, and traces the chains into a new chain
  report.

The first patch reused nets too freely. Sign-off's equivalence check found 8 registers
whose next state differed from the new netlist's (the read decodes of ID and STATUS
differ from their 1.0 versions only for a few addresses, which random patterns seldom
hit), and the APB read register lost its driver, because the dead-gate sweep removed a
gate whose net the patch reused. The structural support check, the bus-wise patterns,
the fresh-pattern check of each target and a load count for reused nets fixed all three,
and the layout's netlist is now proved equal to the patched RTL's synthesis. New
registers were first created under their plain names (``status[3][3]``), which DEF
reads as bus bits, so sign-off's extraction left 50 nets half annotated. They are now
escaped like the released names.

The first attempt at run 012, at commit d315302, stopped after five minutes: from an
empty build folder make had no rule for the ECO's synthesized netlist, which only an
order-only synthesis target made, and the working build had always had the file.
Commit 2e08e34 gives the netlist a rule, and a clean build of the ECO then gave the same
``8_eco.def`` as the working build.

Results
=======

Run 011 recorded the ECO configuration's figures in ``runs/signoff.csv`` with
``signoff run signoff/ddc_eco.toml --record`` in the working build folder. Run 012 is the
release, ``make signoff RELEASE=1`` from a fresh clone of commit 2e08e34 with an empty
build folder, which built both layouts, signed off both configurations with
``--release``, and ran the own checks on both layouts. From run 012's
``build/signoff/ddc_eco``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 304 s
    PASS  equiv        6 of 6 items passed, 337 s
    PASS  slack        36 of 36 items passed, 360 s
    PASS  bench        16 of 16 items passed, 1360 s
    PASS  rtl          7 of 7 items passed, 1841 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 590 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cells_added=139 cells_removed=8 cells_resized=0 cells_moved=0
             nets_rerouted=348 setup_slack_ns=0.030475 hold_slack_ns=0.009072 ...
    SIGNOFF PASS ddc_eco: 31 passed; not applicable: antenna, rebuilt, levels

and from ``build/signoff/ddc``, the release 1.0 configuration on the rebuilt release
layout (``7_eco.def`` byte-identical to run 010's)::

    SIGNOFF PASS ddc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Both reports say ``"release": true``. Every recorded figure of run 012 equals run 011's.
The whole ``make signoff RELEASE=1`` took 79 minutes and ended with exit 0, the own
checks and their damaged twins included. CI (``.ci/run``) passed at commit 2e08e34 in a
fresh clone with an empty HOME in 21 minutes.

The frozen check found the released layout's pins, pin order, outline, placement and
clock tree unchanged but for the names in the configuration's ``except`` list: the 12 new
registers (new clock sinks) and the 8 removed gates. The goals check read 0 cells moved
and 139 added against 573. The equivalence check proved the ECO's netlist equal to the
patched RTL's synthesis (11,532 registers), and the RTL check matched the patched RTL
with 1,320 of 35,308 compare points (the CIC outputs) resting on random cycles, as in
release 1.0. The three planted faults each failed the saturation run, coverage was
99.9% of lines and 99.8% of branches, and the bench caught 30 of 30 mutants (20 of 20 in
control logic, 10 set aside by sign-off's rule).

The own checks passed on the ECO layout: all eight chains shift cleanly at their new
lengths, the control outputs are known after reset from X, SLVT is 11.88%, and the
idle and partial-load ratios are 9.19% and 21.27% at TT on ``8_eco.spef``. The views
built from the ECO database passed the views check (44 timing figures within 0.5 ps,
every pin capacitance equal, SYMMETRY Y), and the router read the new scan DEF back.

Before and after
================

============================== ======================= =======================
 Figure                         Release 1.0 (run 010)   Release 1.1 (run 012)
============================== ======================= =======================
 Cells added, removed           -                       139, 8
 Cells resized, moved           -                       0, 0
 Nets rerouted                  -                       348
 Placed cells                   57,328                  57,459
 Registers                      11,520                  11,532
 Cell area                      9,231.7 um2             9,245.8 um2
 Wire length                    246,611 um              249,046 um
 Setup slack, SS                +30.5 ps                +30.5 ps
 Hold slack, FF and SS          +9.7 ps, +22.7 ps       +9.1 ps, +22.7 ps
 Shift setup slack, SS          +4.04 ns                +4.02 ns
 clk_dsp skew                   33.9 ps                 36.7 ps
 Port register skew             15.4 ps                 15.3 ps
 Idle, partial power ratio      9.14%, 21.23%           9.19%, 21.27%
 Full-load cell power, TT       28.31 mW                28.34 mW
 Sign-off power, TT             42.33 mW                42.36 mW
 SLVT share                     11.87%                  11.88%
 Scan chains 0 to 6             1633 x 6, 1634          1633, 1637, 1634, 1640,
                                                        1633, 1633, 1634
 Scan chain 7 (pclk)            88                      88
============================== ======================= =======================

Of the 139 cells, 12 are scan flops, 115 are gates copied from the new netlist and 12
are inverters on reused nets that a cone needs in the other polarity. The worst hold path is the
same in both releases, ``scan_in[4]`` into chain 4's first flop at FF in shift mode, and
0.6 ps tighter in release 1.1; which part of that path moved was not traced. No path
missed the ECO's 5 ps margins, so the stage's repair inserted nothing.

.. image:: ../doc/eco_cells.png
   :width: 420

The close-up (``make eco-picture``) is the densest part of the patch, 20 um square around
the register file's STATUS logic. The new cells are green, released cells blue, and
fill and wires are hidden.

What failed or went unchecked
=============================

- The net reuse is a heuristic: random patterns and the structural support choose the
  nets, and only the equivalence proof of the whole netlist shows the patch right. The
  first patch's reused nets all agreed with the new netlist on its random patterns, and
  it still failed that proof.
- The saturation run does not reach a clip lost to OVERFLOW, a half-even tie at
  32,767.5, a clip inside the clear after an enable, or the exact cycle of a disable.
- The new flops joined the chain nearest them, so the clk_dsp chains now differ by up
  to 7 flops. The scan shift check was given the chain report's lengths and a spread of
  12 for the ECO layout.
- The SRAM's typical-only view still makes the SRAM timing, power and IR figures
  estimates.
