======================
Integration notes
======================

The DDC is delivered as one hard macro, ``ddc``, placed twice in the modem, once for
each RFIC link. Both instances use the same GDS and views, and nothing in them depends
on the instance. This note says what the chip integrator needs beyond the ports and
registers (Riverview DDC: ports and registers) and the plan (Riverview DDC: the plan).
Every figure here names the run that gave it. The runs are listed in ``runs/runs.csv``
with their commits. The release runs are run 010 (release 1.0), run 012 (release 1.1),
run 026 (release 1.2), run 029 (release 1.3), run 034 (release 1.4) and run 040 (release
1.5), run 045 (release 1.6, with the derivative ``ddc_wide``, which has views of its
own: What changed in release 1.6) and run 048 (release 1.7, with the derivative
``ddc_landscape``: What changed in release 1.7).

What changed in release 1.7
===========================

Release 1.7 adds a derivative, ``ddc_landscape``, for a chip whose floorplan gives the DDC a
landscape slot. It is the base design, with the same RTL, eight ``fakeram_256x64``,
constraints, register map, ID (0x0DDC0304) and scan ports, laid out again in a die of
200.988 x 127.17 um, long side east-west. The base design and ``ddc_wide`` and their views are
release 1.6's, unchanged.

- The die is 200.988 x 127.17 um (25,559.6 um2), 8.7% smaller than the base design's. The
  edges keep their roles: ``clk_dsp`` and the link port on the west edge around mid-height,
  the AXI port on the east edge, and APB, frame strobe, resets and test on the north edge,
  on the base design's layers (M4 west and east, M5 north). The south edge has no pins.
- The pins are the derivative's own. The table below is written from the final layout by
  ``flow/lib/pin_table.py`` (``make FLOW_BLOCK=ddc_landscape pin-table``), and the pin table
  check holds it to the layout. The LEF gives every shape.
- The orientations are those of the base design: N, and FN with the PHY to the east, which
  moves the link and ``clk_dsp`` pins to the east edge at the same heights. The LEF says
  SYMMETRY Y.
- It is offered at 1.0625 GHz (941 ps) only, from the base design's functional and scan shift
  constraints. Its views are named ``ddc_landscape``, so a chip can never mix them with
  another design's:

  ================================== ================================================
   File                               Use
  ================================== ================================================
   ``ddc_landscape.gds``              layout; the eight SRAMs are empty
                                      ``fakeram_256x64`` cells
   ``ddc_landscape.lef``              abstract, SYMMETRY Y
   ``ddc_landscape_ss.lib``,          timing models at SS and FF, 1.0625 GHz
   ``ddc_landscape_ff.lib``
   ``ddc_landscape.v``, ``.spef``     scan-inserted netlist (module
                                      ``ddc_landscape``) and parasitics
   ``ddc_landscape_func.sdc``,        functional and scan shift constraints
   ``ddc_landscape_shift.sdc``
   ``ddc_landscape_scan.def``,        scan chains (table below)
   ``ddc_landscape_scan_chains.txt``
   ``ddc_landscape_spares.txt``       1,056 free spare cells
   ``ddc_landscape_views_check.rst``  the views read back against the routed layout
  ================================== ================================================

- The chip's IR drop budget takes 1.5 mW per SRAM, as for the base design.
- The spare cells are 48 clusters of the base design's mix (Spare cells below), 1,056 cells,
  on a grid that covers the middle band between the SRAM rows and each pair's channel as
  well as the west part and the east band. No core point outside the SRAM halos is more than
  15.5 um from a cluster, against 32.6 um in the base design (run 047).
- The scan chains are the base design's in number, clocks and ports, but the layout stitches
  them again, so their lengths, order and inversions are the derivative's own, and so are
  its chain test patterns. The chain table below and ``ddc_landscape_scan_chains.txt`` give
  them.
- The derivative's figures are in the README's target table.

Pins of ``ddc_landscape`` (run 046's layout):

.. include:: ddc_landscape_pins.rst

The scan chains of ``ddc_landscape`` (run 046's layout):

======= ========= ======== =================== ===========
 Chain   Clock     Length   scan_out polarity   Inverters
======= ========= ======== =================== ===========
 0       clk_dsp   1634     same                16
 1       clk_dsp   1635     inverted            4
 2       clk_dsp   1635     inverted            4
 3       clk_dsp   1635     inverted            12
 4       clk_dsp   1635     inverted            2
 5       clk_dsp   1635     inverted            0
 6       clk_dsp   1635     inverted            2
 7       pclk      88       same                0
======= ========= ======== =================== ===========

What changed in release 1.6
===========================

Release 1.6 adds a derivative, ``ddc_wide``, for a chip whose memory list has the kit's
``fakeram_256x128`` and not the 256x64. It holds each carrier's buffer in one 256x128 SRAM in
place of two 256x64 and drops into the base design's place on the chip. The base design and
its views are release 1.5's, unchanged.

- Outline, pins (name, direction, layer, shape and place), supply straps and pins, orientations
  and scan ports are the base design's. ``make FLOW_BLOCK=ddc_wide lef-compare`` compares the
  two LEFs: the same size, class, symmetry and origin, and the same 212 pin shapes, supply pins
  included. Only the macro's name and its obstructions differ.
- Every port behaves as in the base design in every cycle, register map and ID (0x0DDC0304)
  included, so neither the chip nor its software can tell the two apart. The check is
  simulation (``make port-compare``): the testbench's 12 runs and a directed set of the
  derivative's hazards, on both designs, with every output compared in every cycle.
- It is offered at 1.0625 GHz (941 ps) only. Its views are named ``ddc_wide``, so a chip can
  never mix them with the base design's:

  ============================= ================================================
   File                          Use
  ============================= ================================================
   ``ddc_wide.gds``              layout; the four SRAMs are empty
                                 ``fakeram_256x128`` cells
   ``ddc_wide.lef``              abstract, the base design's pins and outline
   ``ddc_wide_ss.lib``,          timing models at SS and FF, 1.0625 GHz
   ``ddc_wide_ff.lib``
   ``ddc_wide.v``, ``.spef``     scan-inserted netlist (module ``ddc_wide``) and
                                 parasitics
   ``ddc_wide_func.sdc``,        functional and scan shift constraints
   ``ddc_wide_shift.sdc``
   ``ddc_wide_scan.def``,        scan chains (table below)
   ``ddc_wide_scan_chains.txt``
   ``ddc_wide_spares.txt``       990 free spare cells
   ``ddc_wide_views_check.rst``  the views read back against the routed layout
  ============================= ================================================

- The chip's IR drop budget takes 3.0 mW per ``fakeram_256x128``, the data of two 256x64
  macros at 1.5 mW each, so the block's SRAM total stays 12 mW.
- The derivative's figures are in the README's target table (run 044).

The scan chains of ``ddc_wide`` (run 042's layout):

======= ========= ======== =================== ===========
 Chain   Clock     Length   scan_out polarity   Inverters
======= ========= ======== =================== ===========
 0       clk_dsp   1709     inverted            20
 1       clk_dsp   1709     inverted            24
 2       clk_dsp   1710     same                42
 3       clk_dsp   1710     same                14
 4       clk_dsp   1710     same                12
 5       clk_dsp   1710     same                24
 6       clk_dsp   1710     same                34
 7       pclk      88       same                0
======= ========= ======== =================== ===========

What changed in release 1.5
===========================

Release 1.5 adds a second speed grade. The same GDS and views serve a modem that runs
``clk_dsp`` at 1.0625 GHz (941 ps) and one that runs it at 1.2288 GHz (813.8 ps, 40 times
30.72 MHz). Nothing changes at the pins, and the function and register map are release
1.4's (ID 0x0DDC0304):

- Ports, pin places and layers, outline, supply straps, orientations and the scan ports are
  those of release 1.4. The LEF is the same abstract.
- Each modem takes the constraints and models of its grade:

  ============================= ============================= =============================
   Modem clock                   Constraints                   Timing models
  ============================= ============================= =============================
   1.0625 GHz (941 ps)           ``ddc_func.sdc``              ``ddc_ss.lib``, ``ddc_ff.lib``
   1.2288 GHz (813.8 ps)         ``ddc_fast_func.sdc``         ``ddc_fast_ss.lib``,
                                                               ``ddc_fast_ff.lib``
   scan shift, both              ``ddc_shift.sdc``             either grade's
  ============================= ============================= =============================

  The two grades' models are written from their own views constraints and differ only in
  the rounding of one figure, since no arc depends on the period. The views check reads
  each grade's models back against the routed layout at that grade's constraints
  (``views_check.rst`` and ``views_check_fast.rst``).
- At 1.2288 GHz every port budget keeps its share of the period: the link repeater has
  529 ps (612 ps at 1.0625 GHz), the AXI4-Stream port 326 ps, ``frame_strobe`` 367 ps
  and the scan ports 325.5 ps. The crossings' bound is one period in each grade.
- The layout is new and built against 813.8 ps, so the GDS, netlist, SPEF, timing models,
  scan DEF and table and the spare table are all new, and patterns must be generated again.
  The chains keep their ports and lengths (table below).
- ``ddc_spares.txt`` lists the 990 spare cells of the new layout, on release 1.2's grid of
  clusters, all free.
- Timing inside the block is closed in both grades with setup +15.5 ps at SS at 1.2288 GHz
  and +82.9 ps at 1.0625 GHz, and hold +5.2 ps at FF and +18.6 ps at SS (sign-off, run
  039), against +29.4, +6.9 and +21.5 ps in release 1.4 at 1.0625 GHz. The clk_dsp
  insertion at SS is 171.5 to 285.8 ps in the views of both grades. The views check passes
  at each grade with every timing figure within 0.5 ps and every pin capacitance equal
  (run 039).
- Full-load standard-cell power at TT is 27.56 mW at 1.0625 GHz (26.57 in release 1.4),
  with idle and partial-load power of 1.88 and 5.24 mW, 6.8% and 19.0% of it. At
  1.2288 GHz it is 31.74 mW, with 2.16 and 6.04 mW, 6.8% and 19.0% (run 039, ``make
  power-ratio`` and ``power-ratio-fast``). The testbench's link runs above 983.04 MS/s at
  the faster clock, so that full load is an upper bound; at the link's real 80% duty the
  ratios are estimated at 7.8% and 19.9%. The SRAM figures are estimates, as before.

The scan chains of release 1.5:

======= ========= ======== =================== ===========
 Chain   Clock     Length   scan_out polarity   Inverters
======= ========= ======== =================== ===========
 0       clk_dsp   1634     same                8
 1       clk_dsp   1635     inverted            18
 2       clk_dsp   1635     inverted            42
 3       clk_dsp   1635     inverted            52
 4       clk_dsp   1635     inverted            28
 5       clk_dsp   1635     inverted            40
 6       clk_dsp   1635     inverted            52
 7       pclk      88       same                0
======= ========= ======== =================== ===========

What changed in release 1.4
===========================

Release 1.4 is a new layout of the release 1.3 function with 17 more clock gates inside the
block, for lower full-load power. Nothing changes at the pins:

- Ports, pin places and layers, outline, supply straps, orientations, clocks, modes, port
  budgets and the register map are those of release 1.3, and ID still reads 0x0DDC0304. The
  LEF is the same abstract.
- Every cell is placed afresh, so the GDS, netlist, SPEF, timing models, scan DEF and table
  and the spare table are all new. Patterns must be generated again from the release 1.4
  scan DEF and table. The chains keep their ports and lengths (table below), and every new
  gate is open in shift, since its test enable is ``scan_en``.
- ``ddc_spares.txt`` lists the 990 spare cells of the new layout, on release 1.2's grid of
  clusters, all free.
- Timing inside the block is closed with setup +29.4 ps at SS and hold +6.9 ps at FF and
  +21.5 ps at SS (sign-off, run 033), against +27.2, +7.0 and +22.0 ps in release 1.3. The
  clk_dsp insertion at SS is 138.2 to 278.3 ps in the views, the early end being the SRAM
  clocks, which are now tapped at the tree's root net. The views check passes with every
  timing figure within 0.5 ps and every pin capacitance equal (run 033).
- Full-load standard-cell power at TT is 26.57 mW (27.75 in release 1.3), and idle and
  partial-load power are 1.83 and 5.08 mW, 6.9% and 19.1% of it (run 033, ``make
  power-ratio``). The SRAM figures are estimates, as before.

The scan chains of release 1.4:

======= ========= ======== =================== ===========
 Chain   Clock     Length   scan_out polarity   Inverters
======= ========= ======== =================== ===========
 0       clk_dsp   1634     same                12
 1       clk_dsp   1635     inverted            14
 2       clk_dsp   1635     inverted            18
 3       clk_dsp   1635     inverted            34
 4       clk_dsp   1635     inverted            18
 5       clk_dsp   1635     inverted            14
 6       clk_dsp   1635     inverted            16
 7       pclk      88       same                0
======= ========= ======== =================== ===========

What changed in release 1.3
===========================

Release 1.3 is a metal-only ECO on the release 1.2 layout. It changes the SATURATED rule
for a pair that OVERFLOW drops and makes REVISION 3, so ID reads 0x0DDC0304 (Riverview DDC:
ports and registers, Register map). For the chip:

- Only new metal masks are needed. Every cell, fill and taps included, is where release 1.2
  placed it (sign-off's frozen check, run 029: 0 cells added, removed, moved or
  resized). A layer-by-layer comparison of the two GDS files (``make eco-gds-layers``) finds
  differences on these layers only:

  ========== ========= ==================================================
   Layer      GDS       What differs
  ========== ========= ==================================================
   M1         19/0      VIA12 via cells only
   V1         21/0      VIA12 via cells
   M2 to M6   20/0 to   wires and via cells
              60/0
   V2 to V6   25/0 to   via cells
              65/0
   M7         70/0      wires and VIA67 via cells
  ========== ========= ==================================================

  M8, M9 and every base layer are unchanged.
- Ports, pin shapes and order, outline, supply straps, the LEF (the same file), clocks,
  modes and port budgets are those of release 1.2.
- Nine spare cells are wired in and 25 nets are routed again, the nets of those spares, the
  gate pins moved onto them and the six tie nets that they left. No clock, scan enable or
  scan-in net was routed again, and the scan chains are those of release 1.2 (same DEF
  and table), so release 1.2's chain tests hold as before. Capture patterns must be
  generated again from the release 1.3 netlist, since the logic in front of five registers
  changed.
- The netlist, SPEF and timing models are new. Timing inside the block is closed with setup
  +27.2 ps at SS and hold +7.0 ps at FF and +22.0 ps at SS (sign-off, run 029), against
  +27.2, +7.0 and +22.0 ps in release 1.2, and the views check passes. The ``-reference_pin``
  register in the views' constraints is another one of the same mean arrival.
- ``ddc_spares.txt`` lists the 981 spares left free, and ``ddc_spares_used.txt`` the nine
  that release 1.3 took, with the nets that each now drives and reads.
- Full-load standard-cell power at TT is 27.75 mW, and idle and partial-load power are
  10.2% and 22.2% of it (run 029).

What changed in release 1.2
===========================

Release 1.2 is a new layout of the release 1.1 function, made by the release 1.1 sources
with the ECO folded in and a flow that stitches the scan chains by clock branch, leads the
SRAM clocks further, recovers power after routing and adds spare cells. For the chip:

- Ports, pin places and layers, outline, supply straps, orientations, clocks, modes and port
  budgets are those of release 1.1. The LEF is the same abstract.
- The register map is unchanged and ID still reads 0x0DDC0204, so software cannot tell a 1.2
  block from a 1.1 one (Riverview DDC: ports and registers, Register map). The scan chains
  tell them apart: the clk_dsp chains are 1,634 or 1,635 flops long again (table below).
- Every cell is placed afresh, so the GDS, netlist, SPEF, timing models and scan DEF and
  table are all new, and patterns must be generated from the release 1.2 scan DEF and table.
- The block now carries 990 spare cells for metal-only ECOs, listed in ``ddc_spares.txt``
  (see Spare cells below). They hold no signal and draw only leakage.
- Timing inside the block is closed with setup +27.2 ps at SS and hold +7.0 ps at FF and
  +22.0 ps at SS (sign-off, run 026); release 1.1 had +30.5, +9.1 and +22.7 ps. The mean
  clk_dsp insertion is longer, 149.6 to 252.2 ps at SS against the views (the tree is
  balanced with a tighter skew bound), and the views check passes as before.
- Full-load standard-cell power at TT is 27.75 mW (28.34 in release 1.1), and idle and
  partial-load power are 10.2% and 22.2% of it (9.2% and 21.3%), from the testbench's runs
  on the release netlist (``make power-ratio``, run 026). The balanced clock tree draws more
  at idle, which raises the idle figure by 0.23 mW.

Figures in the sections below that name run 010 or run 012 are those of releases 1.0 and
1.1 and were not measured again; release 1.2's are given here and in the README. The scan
chains of release 1.2:

======= ========= ======== =================== ===========
 Chain   Clock     Length   scan_out polarity   Inverters
======= ========= ======== =================== ===========
 0       clk_dsp   1634     same                28
 1       clk_dsp   1635     inverted            22
 2       clk_dsp   1635     inverted            20
 3       clk_dsp   1635     inverted            20
 4       clk_dsp   1635     inverted            28
 5       clk_dsp   1635     inverted            20
 6       clk_dsp   1635     inverted            52
 7       pclk      88       same                4
======= ========= ======== =================== ===========

What changed in release 1.1
===========================

Release 1.1 adds a sticky SATURATED bit to each carrier's STATUS register and a
REVISION field to ID (Riverview DDC: ports and registers, Register map). It was made as
a functional ECO on the routed release 1.0 layout, so the integrator sees the same
block with a few more cells:

- Ports, pin shapes, pin order, outline, supply straps and orientations are unchanged,
  and no released cell moved. The LEF is the same abstract, now with SYMMETRY Y.
- The layout has 139 more cells and 8 fewer (57,459 placed), all named in the release
  1.1 sign-off configuration. Twelve of them are scan flops on existing leaves of the
  clock tree, and no clock buffer was added. 348 nets were routed again, the GDS,
  netlist and SPEF are new, and the timing models were written again from them.
- The scan chains changed length. The new flops went into the chain that runs nearest
  them, so chains 1, 2 and 3 are longer, and the clk_dsp chains now differ by up to 7 flops
  (table below). Patterns must be generated from the release 1.1 scan DEF and table.
- Port timing is unchanged within 0.5 ps at SS and FF, the mean clk_dsp insertion is
  still 206, 154 and 126 ps at SS, TT and FF, and the views check passes on the
  release 1.1 views as on release 1.0's (run 012). Inside the block, setup slack is
  +30.5 ps at SS as before and hold slack +9.1 ps at FF (+9.7 ps in release 1.0).
- Idle and partial-load power are 9.2% and 21.3% of full load (9.1% and 21.2% in
  release 1.0), at TT on the ECO layout's parasitics (``make eco-power-ratio``, run
  012). The power table below is release 1.0's; the ECO changes each figure by
  less than 0.1 mW.
- ID reads 0x0DDC0204, so software can tell the releases apart by REVISION (bits
  15:8, 1 in release 1.0 and 2 in release 1.1).

At release 1.1 ``make eco-views`` wrote the release 1.1 hand-off set to
``build/eco/views`` and read it back in the same way as release 1.0's (commit 2e08e34). The scan chains of release 1.1:

======= ========= ======== =================== ===========
 Chain   Clock     Length   scan_out polarity   Inverters
======= ========= ======== =================== ===========
 0       clk_dsp   1633     inverted            10
 1       clk_dsp   1637     inverted            2
 2       clk_dsp   1634     same                34
 3       clk_dsp   1640     same                14
 4       clk_dsp   1633     inverted            12
 5       clk_dsp   1633     inverted            30
 6       clk_dsp   1634     same                24
 7       pclk      88       same                0
======= ========= ======== =================== ===========

Spare cells
===========

Release 1.2 placed 990 spare cells for metal-only ECOs, and release 1.3 used nine of them,
so 981 are free. They stand in 45 clusters of one mix: 36 on a
grid over the standard-cell area west of the SRAMs, no point of which is more than 14.7 um
from a cluster, and nine down the east band beside the AXI port registers. The channel
between the SRAM columns and the halos hold none, so a point there can be up to 32.6 um
from a cluster. Each cluster has two scan flops (``SDFHx1``), three inverters, two buffers,
two each of NAND2 and NOR2, one each of AOI22, OAI22, AO22 (a mux with one of the
inverters), XOR2 and XNOR2, a TIEHI, and five TIELO cells that hold the inputs. All are RVT.

``ddc_spares.txt`` lists the free spares of the delivered layout, one a line:

==================== =================================================== =========================
 Column               Contents                                            Example
==================== =================================================== =========================
 ``instance``         instance name in the netlist and DEF                ``spare_07_nand2x1_1``
 ``master``           cell                                                ``NAND2x1_ASAP7_75t_R``
 ``x``, ``y``         lower-left corner of the cell in um, die origin     ``66.960 36.450``
==================== =================================================== =========================

The first line says that the table is generated and by which script. Lines that start with
``#`` are comments.

Each cluster's inputs hang on its TIELO cells' nets, named ``spare_NN_tie_K`` after the
cluster (the TIEHI output is open). Spares and their tie nets are dont_touch in the database.

For a metal-only ECO, pick the free spares nearest the logic to be changed, clear dont_touch
on the spare and on the tie net of each input that the fix needs, disconnect those inputs
from the tie and connect them and the output to the functional nets. The base layers stay as
they are. A spare flop also needs its CLK taken off the tie and put on the clock leaf net of
a nearby functional flop, and its SI and SE tied or stitched as the test plan wants. A fix in
the channel takes spares from the nearest cluster, so its timing must be checked with the
extra wire. After the ECO the block's flow writes the table again, and the spares that were
used drop out of it and are listed with the ECO that took them. The project's own ECO stage
does all of this from a patch (``eco/eco.mk``), and release 1.3 was made with it.

Views
=====

``make views`` writes the hand-off set to ``build/views`` from the last layout and then
reads it back (see Reading the views back below).

========================== ===========================================================
 File                       Use
========================== ===========================================================
 ``ddc.gds``                layout; the SRAMs are empty cells, to be merged with the
                            SRAM's own GDS at the chip level
 ``ddc.lef``                abstract for placement and routing at the chip level,
                            with SYMMETRY Y
 ``ddc_ss.lib``             timing model at SS, 0.63 V, 100 C, 1.0625 GHz grade
 ``ddc_ff.lib``             timing model at FF, 1.0625 GHz grade
 ``ddc_fast_ss.lib``        timing model at SS, 1.2288 GHz grade
 ``ddc_fast_ff.lib``        timing model at FF, 1.2288 GHz grade
 ``ddc.v``                  scan-inserted netlist, without fill and tap cells
 ``ddc.spef``               parasitics of the block's own wires
 ``ddc_func.sdc``           functional constraints at 1.0625 GHz (941 ps)
 ``ddc_fast_func.sdc``      functional constraints at 1.2288 GHz (813.8 ps)
 ``ddc_shift.sdc``          scan shift constraints of the block
 ``ddc_scan.def``           scan chains as a DEF SCANCHAINS section
 ``ddc_scan_chains.txt``    scan chains in shift order, with the inversion at each flop
 ``ddc_spares.txt``         free spare cells for metal-only ECOs (Spare cells above)
 ``views_check.rst``        the read-back comparison below, 1.0625 GHz grade
 ``views_check_fast.rst``   the same at the 1.2288 GHz grade
========================== ===========================================================

The timing models are written one corner per session, from constraints without a
driving cell on the clock port. With both corners loaded, the fast model would get the
slow corner's clock-to-output and hide hold misses at the chip level, and a driving cell
on the clock port would be counted into every arc.

Reading the views back
======================

``make views`` reads the views back as the chip will. It links two instances of the
block in a chip netlist from ``ddc.lef`` and one corner's Liberty, the second instance
mirrored (FN), in one session per corner. It times every port bit of both instances
from chip ports with 4 fF loads and no driving cell, and compares each group's worst
figure with flat timing of the routed block on its own parasitics, from the constraints
that the models were written from. A figure fails beyond 5 ps or 5%, whichever is
larger. The check also holds the LEF to the layout: its size is the die, every signal
pin is on its planned edge and layer and at its place in the DEF, and its supply pins
are the DEF's M9 straps. The LEF's SYMMETRY must allow exactly the orientations that
the table in Outline, pins and orientation allows, and each instance of the chip
netlist must be placed in one of them.

The reset pins are timed against each clock in turn. Each of them enters a reset
synchronizer of plain scan flops in its own domain and another one in the other domain
(ASAP7's scan flop has no asynchronous reset), so the model gives ``dsp_rst_n`` and
``presetn`` a setup arc to both clocks and no recovery, removal or hold arc. The views'
constraints bound the wire from each pin to its first stages by a max delay that
ignores clock latency, while the arcs hold the plain setup relation, latency included.
The flat side therefore drops that bound for the comparison. It lists every check
behind a reset pin, so that a recovery check in the layout or in the model would be
seen even behind a setup check. Both pins are asynchronous, and a chip may leave these
arcs untimed.

Each pin's capacitance is compared too. The timing model gives a pin the capacitance
of its whole port net in the layout, as rise and fall ranges: the pins of the cells on
the net and its wire from the SPEF. For ``dsp_rst_n`` at SS that is the input buffer's
pin (BUFx2, 0.3608 to 0.5065 fF) and 0.1837 fF of wire, 0.5445 to 0.6902 fF, which is
the model's range. An output gets the capacitance of its port wire. The check reads
each model pin at the chip level and from the Liberty's ``capacitance`` attribute, and
each port net of the routed block with its SPEF, and fails a pin that differs by more
than 0.005 fF at either end of its range. Both sides come from the same SPEF and cell
libraries, so they can only differ by rounding. The limit is below the smallest port
wire (0.0084 fF, on ``test_mode`` and ``apb_penable``, which reach no cell), so views
written without the port wires fail, and 0.005 fF moves a BUFx4 driving the pin by less
than 0.01 ps at SS.

``make views-check-bad`` damages copies of the views in seven ways, and the check must
fail on each:

============= ======================================= ==========================================
 Case          Damage                                  Fault reported
============= ======================================= ==========================================
 pin           ``link_valid`` moved to the east edge   pin on the east edge and away from the
               of the LEF                              DEF, both instances
 arc           SS setup arc of ``link_data[5]``        Liberty -22.9 ps, flat -52.9 ps
               30 ps longer
 symmetry      SYMMETRY taken out of the LEF           only N allowed, ``u_ddc1`` placed FN
 mirror        SYMMETRY X Y in the LEF                 FS and S allowed as well
 reset         SS setup arc of ``dsp_rst_n`` to        Liberty -56.8 ps, flat -86.8 ps
               clk_dsp 30 ps longer
 recovery      SS setup arc of ``presetn`` to pclk     recovery check in the Liberty view,
               turned into a recovery arc              setup check in the layout
 capacitance   every capacitance of ``dsp_rst_n`` in   1.5214 fF in the Liberty, 0.7607 fF
               the FF Liberty doubled                  flat
============= ======================================= ==========================================

In run 010 every figure agreed within 0.5 ps (``build/views/views_check.rst``):

============================ ====================== ==================== ====================
 Group                        Figure                 SS Liberty / flat    FF Liberty / flat
                                                     (ps)                 (ps)
============================ ====================== ==================== ====================
 link inputs                  setup                  -48.2 / -48.2        -43.7 / -43.7
 link inputs                  hold                   125.5 / 125.5        89.4 / 89.4
 m_axis_tready                setup                  178.6 / 178.6        89.9 / 89.9
 m_axis_tready                hold                   123.9 / 123.9        85.1 / 85.1
 frame_strobe                 setup                  -46.3 / -46.3        -45.2 / -45.2
 frame_strobe                 hold                   116.4 / 116.4        87.7 / 87.7
 link_resync                  clock-to-output late   349.9 / 349.7        191.8 / 191.7
 link_resync                  clock-to-output early  292.8 / 292.9        165.1 / 165.2
 AXI outputs                  clock-to-output late   383.4 / 382.9        208.8 / 208.5
 AXI outputs                  clock-to-output early  301.3 / 301.3        169.2 / 169.2
 APB inputs                   setup                  610.1 / 610.1        285.8 / 285.7
 APB inputs                   hold                   -6.3 / -6.3          8.0 / 8.0
 APB outputs                  clock-to-output late   278.5 / 278.1        137.9 / 137.8
 APB outputs                  clock-to-output early  197.6 / 197.6        103.6 / 103.6
 clk_dsp                      insertion min          152.9 / 152.9        96.7 / 96.7
 clk_dsp                      insertion max          204.7 / 204.7        135.0 / 135.0
 pclk                         insertion min          52.6 / 52.6          34.0 / 34.0
 pclk                         insertion max          56.5 / 56.5          36.8 / 36.8
============================ ====================== ==================== ====================

Setup and hold are the constraints at the block's pin against the clock edge at its clock
pin, and clock-to-output runs from the clock pin to the output at 4 fF. The insertion
delay is nominal, from the clock pin to the registers and SRAMs.

The views check on the release 1.0 layout, build of 2026-12-25, gave the same figures
as run 010 above, and these for the reset pins:

=========== ========= ==================== ====================
 Pin         Clock     SS Liberty / flat    FF Liberty / flat
                       setup (ps)           setup (ps)
=========== ========= ==================== ====================
 dsp_rst_n   clk_dsp   -86.8 / -86.8        -66.5 / -66.5
 dsp_rst_n   pclk      19.6 / 19.6          0.9 / 0.9
 presetn     clk_dsp   -88.1 / -88.1        -65.6 / -65.6
 presetn     pclk      19.8 / 19.8          0.9 / 0.9
=========== ========= ==================== ====================

Both sides found setup checks alone behind the reset pins. The pin capacitances of the
same run, with the largest pin of each group, agreed within 0.00001 fF on every pin:

=============== ====================== =================== =================== ===========
 Group           Largest pin            SS Liberty / flat   FF Liberty / flat   Wire (fF)
                                        (fF)                (fF)
=============== ====================== =================== =================== ===========
 clocks          ``clk_dsp``            9.5369 / 9.5369     9.9964 / 9.9964     7.2715
 resets          ``presetn``            0.7333 / 0.7333     0.8038 / 0.8038     0.2268
 link inputs     ``link_data[20]``      0.8158 / 0.8158     0.8864 / 0.8864     0.3094
 m_axis_tready   ``m_axis_tready``      0.6840 / 0.6840     0.7599 / 0.7599     0.1641
 frame_strobe    ``frame_strobe``       0.6780 / 0.6780     0.7485 / 0.7485     0.1715
 APB inputs      ``apb_pwdata[7]``      0.7991 / 0.7991     0.8696 / 0.8696     0.2926
 scan inputs     ``scan_en``            2.0048 / 2.0048     2.2502 / 2.2502     0.8040
 link_resync     ``link_resync``        2.6400 / 2.6400     2.6400 / 2.6400     2.6400
 AXI outputs     ``m_axis_tdata[16]``   0.3559 / 0.3559     0.3559 / 0.3559     0.3559
 APB outputs     ``apb_prdata[14]``     0.2916 / 0.2916     0.2916 / 0.2916     0.2916
 scan outputs    ``scan_out[5]``        0.2315 / 0.2315     0.2315 / 0.2315     0.2315
=============== ====================== =================== =================== ===========

The LEF's SYMMETRY Y was read back as Y, which allows N and FN, as the notes do.

The models' delay and clock tree arcs are nominal, while their setup and hold arcs
already carry the block's 5% OCV derates. The chip must therefore derate the block's
delay arcs by 5%, early and late, as it derates its own cells. Without that, the early
clock-to-output reads about 5% long (308.2 ps in the model against 292.9 ps flat at
``link_resync`` at SS) and hides that much of any hold miss at the chip level. Clock
uncertainty is not in the arcs, and the chip adds its own.

The check leaves some things out, and its report lists each of them as not compared.
The scan ports have no clock in the port table, so their timing is not compared, only
their pins and capacitances. Hold and removal at the reset pins are false paths in the
views' constraints, so neither side has them. ``apb_penable`` has no path because the
block does not read it. Minimum period, pulse width and the tables away from a sharp
input and 4 fF are not compared. The GDS, SPEF and SDC are only checked to exist, and
the chip netlist has no wires of its own.

Outline, pins and orientation
=============================

The die is 133.056 x 210.33 um, long side north-south. Signal pins are on M4 on the
west and east edges and on M5 on the north edge. The south edge has no pins.

========= ==================================================================
 Edge      Pins
========= ==================================================================
 West      ``clk_dsp`` at mid-height, ``link_data``, ``link_valid`` and
           ``link_resync`` grouped within 20 um of it
 East      the AXI4-Stream master
 North     APB, ``pclk``, ``presetn``, ``dsp_rst_n``, ``frame_strobe``,
           ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``
========= ==================================================================

The link sample arrives with 329 ps left in the cycle, so the repeated route from the
PHY must deliver it within the 612 ps of the budget. The link pins must face their PHY,
and the north pins must stay on the north side, where the APB and the frame strobe
arrive. That leaves two orientations:

============= ==================== ================ ========================================
 Orientation   Link and clk_dsp     North pins       Use
============= ==================== ================ ========================================
 N             west                 north            PHY to the west of the instance
 FN            east                 north            PHY to the east of the instance
 FS            west                 south            not allowed
 S             east                 south            not allowed
============= ==================== ================ ========================================

FN mirrors the block about its vertical axis. The link and ``clk_dsp`` pins move to
the east edge and the AXI port to the west edge, at the same heights, and the order of
the north pins along the edge is reversed. The M9 supply straps run north-south, so the
mirror moves each strap to 133.056 um minus its x position, and VDD and VSS trade places
on the chip's strap grid (VSS nearest the west edge in N, VDD in FN). The chip grid must
be drawn to match each instance. A mirrored copy must still be placed on the routing
tracks, as the unmirrored one is.

The LEF says SYMMETRY Y, which allows the mirror about the y axis (FN) and nothing else
(LEF/DEF Language Reference, MACRO, SYMMETRY). X would add FS, X with Y would add S as
well, and R90 the quarter turns. Note that OpenROAD's ``place_macro`` accepts any
orientation whatever the SYMMETRY says, so a chip script that places the block by hand
must keep to N and FN itself. The LEF of run 010 was written before the statement was
added, and the views check fails on it for that alone.

What the block assumes of its neighbours
========================================

The block was closed, and its Liberty written, on these assumptions. A neighbour that
breaks one must be timed at the chip level with the flat netlist and SPEF.

============================ ============================================================
 Assumption                   Value
============================ ============================================================
 Input drive                 every input, clocks too, is driven by a BUFx4 of the LVT
                             library or something at least as strong
 Output load                 4 fF on every output, a neighbour's input pin and a short
                             wire to it
 Port budgets                link 65%, AXI 40%, ``frame_strobe`` 45% of the clk_dsp period
                             (612, 377 and 424 ps at 941 ps; 529, 326 and 367 ps at
                             813.8 ps), APB 5 ns, each way, counted from the mean clock
                             arrival at the block's registers, not from the clock pin
 Scan ports                  40% of the clock that times them in func mode (376.4 or
                             325.5 ps on clk_dsp, 4 ns on pclk for chain 7), 4 ns in shift
                             at 100 MHz
 ``scan_en``, ``test_mode``   tied low in func mode, held high through shift
============================ ============================================================

Because the budgets count from the mean arrival, the chip's clock tree must deliver
``clk_dsp`` and ``pclk`` to the block's pins early by the block's own insertion delay
(see Clocks and resets), or the chip must time the link and AXI paths flat.

What the chip must give the block
=================================

- Both clocks running while either reset is asserted, and through both resets.
- Each reset held low for at least 40 ns.
- The chip grid's share of the static drop. The block's own drop is 0.46% of the supply
  on VDD and 0.39% on VSS (run 010, estimate: the SRAM has a typical view only),
  fed from its M9 straps with ideal supplies. The limit of 2% on each rail applies to
  the block alone, so the chip grid must keep its own drop small enough for the sum to
  meet the chip's budget.
- The SRAM's GDS, merged at the chip level into the eight empty ``fakeram_256x64``
  cells of ``ddc.gds``.
- Supply straps over the block on M8 and above only. The block uses M1 to M7 for
  signals, and M8 and M9 for power.

Power
=====

VDD and VSS are M9 straps 1.6 um wide at a 21.6 um pitch, which are the block's supply
pins. The chip grid lands on them from above.

``make power-ratio`` (part of ``make`` and ``make signoff``) simulates three testbench
runs on the final netlist and reports each run's power at TT with the final layout's
parasitics (``7_eco.spef``) and the functional constraints. It writes one report for
each run to ``build/dft/power/RUN.power`` and the table below, from run 010, to
``build/dft/power_ratio.txt``.

============================== ============== ============ ========== ========== ==========
 Run                            Standard       of which     SRAM       Total      Share of
                                cells (mW)     clock (mW)   (mW)       (mW)       full load
============================== ============== ============ ========== ========== ==========
 Full load, four carriers by 8  28.31          3.56         2.30       30.61      100.0%
 Partial, one carrier by 32     6.01           1.48         1.11       7.12       21.2%
 Idle, no carrier enabled       2.59           1.16         1.03       3.62       9.1%
============================== ============== ============ ========== ========== ==========

The share is that of the standard cells, which is what the idle and partial-load
targets bound. The SRAM column is an estimate: it rests on the SRAM's typical-only
Liberty view. The sign-off power check reports 42.3 mW for the full-load run
at TT (run 010), because it adds a fixed 1.5 mW for each SRAM to what the view
gives.

Clocks and resets
=================

``clk_dsp`` (941 ps or 813.8 ps, by grade) and ``pclk`` (10 ns) are asynchronous. The
insertion delay does not depend on the grade. The mean insertion delay
from the clock pin to the registers, as sign-off measured it in run 010:

========= ========= ========= =========
 Clock     SS        TT        FF
========= ========= ========= =========
 clk_dsp   206 ps    154 ps    126 ps
 pclk      71 ps     53 ps     43 ps
========= ========= ========= =========

The timing models carry these delays in their arcs. Port budgets count from the mean
arrival, as said above.

Test
====

Every flop is a scan flop. There are eight chains, seven on ``clk_dsp`` and one on
``pclk``. ASAP7's scan flop has only an inverted output, so data inverts at each flop
along a chain. In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
100 MHz. ``ddc_scan.def`` and ``ddc_scan_chains.txt`` give each chain's clock, ports,
length and order, and the inversion at each flop:

======= ========= =============== ================ ======== =================== ===========
 Chain   Clock     Scan in         Scan out         Length   scan_out polarity   Inverters
======= ========= =============== ================ ======== =================== ===========
 0       clk_dsp   ``scan_in[0]``  ``scan_out[0]``  1633     inverted            10
 1       clk_dsp   ``scan_in[1]``  ``scan_out[1]``  1633     inverted            2
 2       clk_dsp   ``scan_in[2]``  ``scan_out[2]``  1633     inverted            34
 3       clk_dsp   ``scan_in[3]``  ``scan_out[3]``  1633     inverted            14
 4       clk_dsp   ``scan_in[4]``  ``scan_out[4]``  1633     inverted            12
 5       clk_dsp   ``scan_in[5]``  ``scan_out[5]``  1633     inverted            30
 6       clk_dsp   ``scan_in[6]``  ``scan_out[6]``  1634     same                24
 7       pclk      ``scan_in[7]``  ``scan_out[7]``  88       same                0
======= ========= =============== ================ ======== =================== ===========

The inverters column counts the inverters on the chain's paths between flops, which
add to the inversion of each flop.
