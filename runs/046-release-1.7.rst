================================================================
Runs 046 to 048: release 1.7, the landscape derivative
================================================================

Release 1.7 adds ``ddc_landscape``, the base design laid out in a landscape slot of
200.988 x 127.17 um, beside the base design and ``ddc_wide``, which stay as released in 1.6.
Run 046 was the derivative's first and only layout, run 047 signed it off with ``--record``
and ran its own checks, and run 048 is the release run, which gave SIGNOFF PASS with ``--release`` on all four
configurations.

Shared scripts and the released layouts
=======================================

The spare grid of the base design runs west of the SRAM columns and down the east band, which
in the landscape floorplan would leave the middle band 57 um from a cluster (design review,
Release 1.7). ``flow/lib/spares.tcl`` now takes the grid from a block's ``block_spare_grid``
where the block's settings define one, and checks each legalized spare against its cluster's
area in both axes. The script is in every stage's stamp, so the base design's and
``ddc_wide``'s stages ran again in the working build on the new script. Both final DEFs came
out byte-identical to their releases::

    a977190a6c82e718a53fee391ccd3baa  build/flow/ddc/7_eco.def        (run 040)
    eda2684844065211dc139fb8cf5adaea  build/flow/ddc_wide/7_eco.def   (runs 042 and 045)

Nothing else that the released layouts read changed. The derivative's constraint file is
kept out of the base design's stamps by the same filter as ``ddc_wide``'s, and
``rename_view.py`` moved to ``flow/lib``, which changes only ``ddc_wide``'s views stamp.

Run 046: the first layout
=========================

The derivative was synthesized from ``design.json``'s file list against 941 ps into
``build/synth_landscape`` (52,179 cells, 13,403.5 um2, against 53,648 cells for the base
design's 813.8 ps netlist) and laid out with ``ddc_wide``'s repair margins (30 ps after the
tree and both routings, recovery stopped at 30 ps, ECO under 25 ps). The floorplan report::

    Floorplan: cells 8740.4 um2, SRAMs 5617.9 um2, core 196.668 x 122.850 um, die 200.988 x 127.170 um, utilization 0.594
    Floorplan: carrier 0 bank 0 SRAM g_carrier[0]...u_bank0.u_ram at (95.948, 81.840) MY, level with 29.54 um of its stripe
    Floorplan: carrier 1 bank 0 SRAM g_carrier[1]...u_bank0.u_ram at (145.388, 81.840) MY, level with 12.46 um of its stripe
    Floorplan: carrier 2 bank 0 SRAM g_carrier[2]...u_bank0.u_ram at (145.388, 3.240) R180, level with 12.37 um of its stripe
    Floorplan: carrier 3 bank 0 SRAM g_carrier[3]...u_bank0.u_ram at (95.948, 3.240) R180, level with 29.63 um of its stripe
    Floorplan: west part 92.79 um wide, middle band 36.57 um between the rows

The placement was judged before the tree was built: timing-driven placement ended at
+9.7 ps by the router's estimate (``ddc_wide``: -74 ps), with a wire length of 213,786 um
against 251,468 um for ``ddc_wide``. The first global route overflowed 337 tracks on 272
gcell edges, and its reroute passes cleared them
(base design 588, ``ddc_wide`` 7,661, both on the same kind of first pass). After the global
route's repair the router read setup +36.3 ps and hold +6.6 ps, so detailed routing went
ahead. It finished with 0 DRC violations, and after power recovery the router read +28.6 ps
at SS. The ECO found nothing under its 25 ps margin. The layout was kept as it was, since
every goal was met on the first run (below).

.. image:: ../doc/layout_landscape.png
   :width: 300

The picture is run 046's final layout (``make FLOW_BLOCK=ddc_landscape flow-picture``): the
SRAM rows against the north and south edges of the east part, the middle band between them,
and the 48 spare clusters highlighted, over the west part, the middle band, the channels and
the east band.

Run 047: sign-off and own checks
================================

``signoff run signoff/ddc_landscape.toml --record`` on run 046's build (commit d1d2e6d for
every stage input) gave SIGNOFF PASS in 48 minutes::

    PASS  slack        36 of 36 items passed, 500 s
    PASS  clocks  ... port_skew/func/SS/clk_dsp 0.017612 ns (at most 0.04705)
    PASS  ir      ... drop/VDD 0.38271 % (at most 2), drop/VSS 0.32414 %
    figures: ... cell_area_um2=9196 ... power_mw=40.836 period_ns=0.941 setup_slack_ns=0.032268 hold_slack_ns=0.006052
    SIGNOFF PASS ddc_landscape: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The derivative plants no faults, so ``faults`` is N/A; the design's 18 faults run in
``signoff/ddc.toml``. The worst setup path is a CIC integrator carry of carrier 3
(``integrator3_i[1]`` to ``integrator4_i[27]``, +32.3 ps). Its own checks (``make -j4
own-checks-landscape``) passed, and every twin failed as it must: scan shift through all eight
chains (1,634 to 1,635 flops on clk_dsp, 88 on pclk) and its two twins, the reset run and its
twin, the Vt mix, the power ratios, the scan chain trace and its twins, the seven damaged views,
the spare check and its twin, the floorplan check's flipped SRAM, the equivalence twin and
the pin table.

========================================== ============== ============== ==============
 Figure                                     ddc_landscape  ddc_wide       ddc (base)
                                            (047)          (044)          (039)
========================================== ============== ============== ==============
 Setup at SS, func, 941 ps                  +32.3 ps       +28.8 ps       +82.9 ps
 Hold at SS / FF                            +20.6 / +6.1   +19.6 / +6.0   +18.6 / +5.2
 Shift setup at SS                          +3.25 ns       +3.24 ns       +3.25 ns
 Port register skew at SS                   17.6 ps        7.3 ps         16.6 ps
 Clock pin slew at TT                       30.8 ps        39.9 ps        37.8 ps
 SLVT / LVT / RVT                           9.3 / 10.3 /   9.0 / 10.0 /   13.9 / 10.2 /
                                            80.4%          81.0%          76.0%
 Cell area, spares included                 9,196.0 um2    9,506.5 um2    9,375.8 um2
 Placed cells                               56,548         58,949         58,857
 Starting utilization, floorplan count      59.4%          55.4%          54.7%
 First global route overflow                337 tracks     7,661          588
 Hold buffers: SRAM input / scan / all      0 / 71 / 380   0 / 68 / 543   0 / 104 / 490
 Tree depth, builder skew, latency at SS    6 to 8,        5 to 7,        7 to 9,
                                            23.8 ps,       22.4 ps,       19.3 ps,
                                            296 to 319 ps  278 to 301 ps  304 to 323 ps
 SRAM clock lead at the tree stage          72 to 83 ps    105 to 117 ps  77 to 87 ps
 IR drop VDD / VSS (estimate)               0.38 / 0.32%   0.45 / 0.38%   0.34 / 0.29%
 Spares, share, farthest point              1,056, 1.87%,  990, 1.68%,    990, 1.68%,
                                            15.5 um        32.6 um        32.6 um
 Full load at TT (standard cells)           26.83 mW       26.84 mW       27.56 mW
 Idle / partial load                        6.49 / 18.82%  6.38 / 18.80%  6.8 / 19.0%
========================================== ============== ============== ==============

The base design's column is its release 1.5 layout, built against 813.8 ps and read at 941
ps, which is why its setup slack is far larger. Its hold buffers were counted on the rebuilt
layout, byte-identical to run 040's. The tree figures are the tree builder's own at the clock tree stage, and the
builder's skew of 23.8 ps is over its 20 ps bound, as ``ddc_wide``'s 22.4 ps was, which the
builder passes as the timer's spread of all edges. Sign-off's port register skew, which is
what the bound is for, is 17.6 ps at SS against the 47.1 ps limit. The power figures are
``make power-ratio``'s at TT from the testbench's runs on the final netlist (26.827, 1.740 and
5.048 mW); the SRAMs' own power is an estimate, since their view is typical only.

The hold at FF through the RVT XOR2 and XNOR2 cells, which the router does not time, is
+22.9 ps in sign-off's reading in both modes (``make FLOW_BLOCK=ddc_landscape xor-hold``).

Output ports: router against sign-off
=====================================

The layout stages keep the router's reading of output delays, as ``ddc_wide``'s do (design
review, Release 1.7). The path class report on run 047's sign-off files was run twice, once
with the timer set to read as sign-off does and once with the router's own reading
(``PNR_HOOKS=``):

================== ======= =============== ============== ===========
 Outputs            Count   Sign-off worst  Router worst   Gap
================== ======= =============== ============== ===========
 ``link_resync``    1       +57.2 ps        +37.9 ps       19.3 ps
 ``m_axis_*``       69      +260.9 ps       +228.8 ps      32.1 ps
 ``scan_out``       8       +156.4 ps       +131.9 ps      7.2 to 32.1
 APB                34      +4,478 ps       +4,475 ps      0 to 7.3
================== ======= =============== ============== ===========

The router's worst output, ``link_resync`` at +37.9 ps, stays above the 30 ps repair margin,
so the repair never acted on an output.

Run 048: the release run
========================

In a fresh clone with an empty build folder (a copy of the lock beside it), ``make
layout-base``, ``layout-wide`` and ``layout-landscape`` built the three layouts at commit
d1d2e6d, the first two beside CI. The final DEFs were byte-identical to the working build's::

    a977190a6c82e718a53fee391ccd3baa  build/flow/ddc/7_eco.def             (run 040)
    eda2684844065211dc139fb8cf5adaea  build/flow/ddc_wide/7_eco.def        (runs 042, 045)
    5ebb0af32fe38c00f9e20ecf6af40678  build/flow/ddc_landscape/7_eco.def   (run 046)

The clone was then brought to commit ebc1c2d, which changes no stage input, and ``make
signoff RELEASE=1`` found every layout stage up to date (no ``changed:`` line) and gave::

    SIGNOFF PASS ddc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ddc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ddc_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ddc_landscape: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with faults 18 of 18 on ``signoff/ddc.toml`` and 9 of 9 on ``signoff/ddc_wide.toml``, and the
record check 17 of 17 on each, the derivative's figures equal to run 047's.

The three designs' own checks passed beside it, and every twin failed as it must (38 lines),
the equivalence proof of the landscape derivative's final netlist among them (43 s). make
exited 0 after 226 minutes. A first start of the same run at commit fa936ae was stopped
after five minutes to add that proof to the derivative's own checks.

Not checked or left open
========================

- The SRAM timing, power and IR drop figures rest on the SRAM's typical-only view and are
  estimates.
- The tree builder's skew is over its bound (23.8 against 20 ps), as in ``ddc_wide``.
- The derivative's function, bench and planted faults are the base design's and were not run
  on its own netlist beyond sign-off's bench, gate-level and equivalence checks; the design's
  18 faults run in ``signoff/ddc.toml``.
- Only one layout was built, so no other arrangement of the rows was tried at placement.
