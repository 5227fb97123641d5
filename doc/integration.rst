======================
Integration notes
======================

The DDC is delivered as one hard macro, ``ddc``, placed twice in the modem, once for
each RFIC link. Both instances use the same GDS and views, and nothing in them depends
on the instance. This note says what the chip integrator needs beyond the ports and
registers (Riverview DDC: ports and registers) and the plan (Riverview DDC: the plan).

Views
=====

``make views`` writes the hand-off set to ``build/views`` from the last layout.

===================== ===========================================================
 File                  Use
===================== ===========================================================
 ``ddc.gds``           layout; the SRAMs are empty cells, to be merged with the
                       SRAM's own GDS at the chip level
 ``ddc.lef``           abstract for placement and routing at the chip level
 ``ddc_ss.lib``        timing model at SS, 0.63 V, 100 C
 ``ddc_ff.lib``        timing model at FF
 ``ddc.v``             scan-inserted netlist
 ``ddc.spef``          parasitics of the block's own wires
 ``ddc_func.sdc``      functional constraints of the block
 ``ddc_shift.sdc``     scan shift constraints of the block
===================== ===========================================================

The timing models are written one corner per session, from constraints without a
driving cell on the clock port, so hold at the chip level is not hidden by the slow
corner's clock-to-output.

Outline and pins
================

The die is 133.06 x 210.33 um, long side north-south. Signal pins are on M4 on the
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
PHY must deliver it within the 612 ps of the budget. The link pins face the PHY on the
west side for that reason.

Power
=====

VDD and VSS are M9 straps 1.6 um wide at a 21.6 um pitch, which are the block's supply
pins. The chip grid lands on them from above. M8 and M9 carry only power, and signals
use M1 to M7, so the chip may route over the block on M8 and above only with supply
straps. The static drop inside the block is held to 2% of the supply on each rail with
1.5 mW per SRAM. That is the block's share. The drop in the chip grid above it adds to
it, so the chip's own budget must leave room for it.

Clocks and resets
=================

``clk_dsp`` (941 ps) and ``pclk`` (10 ns) are asynchronous. Both must run while
either reset is asserted, and each reset must be held low for at least 40 ns. The
clk_dsp tree has an insertion delay of about 240 ps at SS, which the timing models
include. Port budgets count from the mean clock arrival at the block's registers.

Test
====

Every flop is a scan flop. There are eight chains, seven on ``clk_dsp`` of about 1,620
flops each and one on ``pclk`` of 88 flops. ASAP7's scan flop has only an inverted
output, so data inverts at each flop along a chain. In shift mode ``scan_en`` and
``test_mode`` are 1 and both clocks run at 100 MHz. The chains' order is in
``build/flow/ddc/scan_chains.rpt`` after a build.
