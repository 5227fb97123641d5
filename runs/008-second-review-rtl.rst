======================================
Run 008: RTL of the second review
======================================

Cause
=====

A second review of the plan showed that a strobe between the RELEASE_OFFSET and
SLOT_PERIOD writes took a mixture of two pairs, that a carrier with a short
SLOT_PERIOD waited behind whole slots of the other carriers and was deferred with
TREADY high, and that a carrier enabled long before its first strobe filled its bank
with samples that belonged to no slot. The testbench's new checks failed on the RTL of
run 006 for all three.

Fix
===

The register file holds RELEASE_OFFSET until the SLOT_PERIOD write makes the pair, and
refuses a period below 1,024 or not above the held offset. The slot buffer discards
output samples after an enable until the first strobe. This adds 60 registers, and the
synthesized netlist went from 51,991 to 51,974 cells. The outline stayed frozen, and the
whole flow ran again from synthesis on it.

The new compare of the held offset sits on the bridge's crossing into the register
file, which is bounded to one clk_dsp period. Synthesis read its slack falling from
+170 ps to +37 ps before repair, and the routed layout meets it.

Sign-off ran whole, with ``--record``::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS ddc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Results
=======

====================================== ===================== =====================
 Figure                                 Run 007 (RTL of 006)  Run 008
====================================== ===================== =====================
 Setup slack at SS, sign-off            +36.95 ps             +30.49 ps
 Hold slack at FF / SS, sign-off        +11.21 / +27.84 ps    +9.72 / +22.66 ps
 Setup slack at SS, shift               +4.062 ns             +4.037 ns
 Clock latency / skew at SS             242 / 23.3 ps         206 / 33.9 ps
 Clock pin slew at TT                   33.4 ps               38.8 ps
 Port register skew                     12.9 ps               15.4 ps
 Hold buffers (tree, global, routed)    568 / 1,146 / 249     1,168 / 1,089 / 267
 Placed cells                           56,724                57,328
 SLVT / LVT / RVT                       10.8 / 28.0 / 61.2 %  11.9 / 22.5 / 65.7 %
 Static IR drop                         0.36%                 0.46%
 Workload power at TT, sign-off         43.0 mW               42.3 mW
 Idle / partial power ratio             9.3 / 21.4 %          9.1 / 21.2 %
====================================== ===================== =====================

The power and drop figures rest on the SRAM's typical-only view and are estimates.
The scan shift through all eight chains (1,834 shift cycles), the reset check of the
control outputs, and both checks' damaged twins were run on this layout and behaved as
they must.

Not checked
===========

The check of partly overlapping resets passed on both RTL versions, and no fault was
planted to show that it can fail. The RTL comparison rests 1,322 of 35,272 compare
points (the CIC outputs) on random cycles.
