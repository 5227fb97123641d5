==============================
Runs 028 and 029: release 1.3
==============================

Release 1.3 is a metal-only ECO on the routed release 1.2 database: a clipped second sample of
a pair that OVERFLOW drops no longer sets SATURATED, and REVISION becomes 3. Run 028 built the
ECO on run 026's layout in the working build and recorded the ECO configuration's figures with
``signoff run signoff/ddc_eco.toml --record``; run 029, ``make signoff RELEASE=1`` from a fresh
clone of commit 5effece with an empty build folder, built release 1.2 and the ECO again and
signed off both configurations.

The patch
=========

The changed registers are the four SATURATED bits (``u_regs.status[c][3]``) and
``u_apb.apb_prdata[8]``. For each, the patch tool first looked for one net of the gates that
feed only that register where a two-input function of the net and an existing net gives the
new next state, over 6,144 random patterns and then 24,576 fresh ones. It found one for all
five, so no cone was copied. The SATURATED bits take the mask at the pins of the status
logic that read the slot buffer's ``evt_saturated`` register, and ``apb_prdata[8]`` takes an
XOR2 of its old data and the ID address decode on its own data net:

=============================== ============================================== ==========
 Register                        Fix                                            Spares
=============================== ============================================== ==========
 ``status[0][3]``, ``[3][3]``    ~sat OR overflow, on the AO331's A1 and B1    NOR2, INV
 ``status[1][3]``, ``[2][3]``    ~sat OR NOT ~overflow, likewise                INV, NAND2
 ``apb_prdata[8]``               old data XOR ID decode (AND4), on the D net    XOR2
=============================== ============================================== ==========

Synthesis mapped these onto the spare masters, and each gate took the nearest free spare of
its master: clusters 11, 23, 27, 30 and 31, west of the SRAMs, between 8 and 36 um from the
farthest cell that each one drives or reads. No gate was left without a load.
``make eco-equiv`` proved the ECO netlist, spares in, equal to the patched RTL in 29 s, and
sign-off's equivalence and RTL checks passed on it.

A first version of the tool copied the new netlist's cones of the five registers, 27 gates,
which mapped onto 39 spares up to 68 um from their cells. The two-input search replaced that
before any layout was made of it, and the copying path has not been routed since.

.. image:: ../doc/eco13_spares.png
   :width: 500

The picture shows the ECO's nets (yellow) and seven of its nine spares (green), in clusters
23, 27, 30 and 31, on run 028's layout, 50 um square, with the SRAM columns on the east.

The stage
=========

``flow/lib/metal_eco.tcl`` read run 026's ``7_eco`` database, wired in the nine spares,
checked that no cell was added, removed, moved or resized, took the wires off the 25 nets
whose connections changed and routed them. Detailed routing took 1.5 s and left no
violation, and every other net's wires were as before. From its log::

    ECO: 9 spares wired in, 25 nets to route again
    ECO: 25 nets routed again, 25 with new wires
    timing ss: setup WNS 24.6 ps, TNS 0.0 ps, hold WNS 22.2 ps
    timing ff: setup WNS 193.4 ps, TNS 0.0 ps, hold WNS 7.1 ps

The 25 nets are the ten existing nets that the spares now read or drive (the four
``evt_saturated`` outputs, four overflow nets, the ID decode and ``apb_prdata[8]``'s data
net), the nine new nets and the six tie nets that the spares left. The stage reads timing
with the router's joint-input timing off (run 027), so it agrees with its start figures
before the edit. Its three damaged twins (a cell moved, a net's wires taken off, a slack
floor of 1 ns) each stopped it with the expected message.

``make eco-gds-layers`` compared the ECO's GDS with run 026's layer by layer. M1 to M7 and
V1 to V6 differ, M1 and V1 only through the VIA12 cells; every base layer, M8, M9 and V7 to
V9 are unchanged. Its twin, a copy with one NAND2 moved by a site, failed on 14 base layers.

Before and after
================

Release 1.2 is run 026. Sign-off figures are from run 029 and run 028 in brackets, the own
checks' from the ECO's own checks beside each.

====================================== ================ ==================================
 Figure                                 Release 1.2      Release 1.3
====================================== ================ ==================================
 Cells added, removed, moved, resized                    0, 0, 0, 0 (the same in run 028)
 Spares used, left free                 0, 990           9, 981
 Gates left without a load                               0
 Nets routed again                                       25 (the same in run 028)
 GDS layers changed                                      M1 to M7, V1 to V6
 Setup at SS, functional                +27.2 ps         +27.2 ps (+27.2 ps)
 Setup at SS, shift                     +3.90 ns         +3.90 ns (+3.90 ns)
 Hold at FF, functional and shift       +7.0 ps          +7.0 ps (+7.0 ps)
 Hold at SS                             +22.0 ps         +22.0 ps (+22.0 ps)
 Setup at FF, functional                +192.3 ps        +191.9 ps (+191.9 ps)
 Full-load power at TT                  27.75 mW         27.75 mW (27.75 mW)
 Idle, partial load                     10.2%, 22.2%     10.2%, 22.2% (10.2%, 22.2%)
 clk_dsp scan chains                    1,634 or 1,635   the same chains
 ID                                     0x0DDC0204       0x0DDC0304
====================================== ================ ==================================

Sign-off
========

Run 028 gave SIGNOFF PASS on the ECO configuration (30 checks passed, the faults check with
4 of 4 caught) and recorded 15 figures in ``runs/signoff.csv``. Run 029 gave:

==================== ============================================== =================
 Configuration        Verdict                                        Checks
==================== ============================================== =================
 ``ddc.toml``         SIGNOFF PASS with ``--release``                30 passed; faults
                                                                     17 of 17; record
                                                                     17 of 17
 ``ddc_eco.toml``     SIGNOFF PASS with ``--release``                31 passed; faults
                                                                     4 of 4; record
                                                                     17 of 17; frozen
                                                                     8 of 8; goals
                                                                     8 of 8
==================== ============================================== =================

The release 1.2 layout came out the same as run 026's, byte for byte in its DEF, and the ECO
layout the same as run 028's. The own checks and their twins passed on both layouts beside
sign-off, among them the ECO's layer comparison, its stage twins and its power ratios
(27.753 mW at full load, the same as release 1.2 to 1 uW). ``make signoff`` took 119 minutes.
After it, ``make eco-equiv`` in the same build proved the ECO netlist, spares in, equal to
the patched RTL in 42 s. From the log::

    SIGNOFF PASS ddc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ddc_eco: 31 passed; not applicable: antenna, rebuilt, levels
    gds_layers: PASS, only routing layers differ
    the layer comparison failed on the moved cell, as it must
    the metal-only stage stopped on the moved_cell case, as it must
    the metal-only stage stopped on the stripped_net case, as it must
    the metal-only stage stopped on the slack_floor case, as it must

Not checked, and weaknesses
===========================

- The saturation run's bench judges SATURATED only where its model knows the write bank is
  short of full. A clipped second sample while the bank may be full is judged only in the
  run's dedicated cases.
- A half-even tie at 32,767.5 is still not reached: the bench lands on an exact value by
  trimming one link sample, which cannot also set the 19 fraction bits, and no search over
  several samples was run. A clip inside the 4-cycle clear after an enable cannot occur,
  since no sample can reach the slot buffer in those cycles, so the bench has none to place
  there.
- The router's timer passes over the A-to-Y arcs of the RVT XOR2 and XNOR2 cells at FF, so
  the stage's FF figures leave out the arc of the XOR2 spare on ``apb_prdata[8]``. Sign-off
  times it, and that path is on pclk with nanoseconds to spare.
- The flow's extraction gives about 12% more wire capacitance than sign-off's (run 027), on
  the safe side, and the stage was not corrected for it.
- SRAM timing, power and IR drop rest on the typical-only view and are estimates.
