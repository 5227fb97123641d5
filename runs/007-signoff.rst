=========================
Run 007: full sign-off
=========================

This run took the layout of run 006 through the whole sign-off command, after the
outline was frozen at its figures in commit 2aafd7f. Freezing the outline rewrote the
floorplan stage's script, and the floorplan it wrote was byte for byte the one of run
006, so no later stage ran again.

The first full run passed every check but ``record``, which needs a committed
``runs/signoff.csv``. A second run with ``--record`` wrote that file and ended::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS ddc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
=======

====================================== =====================================
 Figure                                 Run 007
====================================== =====================================
 Setup slack at SS, func                +36.95 ps
 Hold slack at FF / SS, func            +11.21 / +27.84 ps
 Setup slack at SS, shift               +4.062 ns
 Clock latency / skew, clk_dsp at SS    242 ps / 23.3 ps
 Clock pin slew at TT                   33.4 ps (limit 60)
 Port register skew                     12.9 ps
 Workload power at TT                   43.0 mW, of which SRAMs 14.3 mW
 Static IR drop                         0.36% (2.5 mV)
 DRC markers outside the stock rules    0 (56,125 in stock rules)
 Router violations                      0
 Lines / branches covered               99.87% / 99.77%
 Mutants caught, all / control          100% / 100%
 Placed cells / cell area               56,724 / 9,231 um2
====================================== =====================================

The power and drop figures rest on the SRAM's typical-only view and on 1.5 mW for each
SRAM, so they are estimates. Sign-off's power is the workload's at TT with the SRAM
allowance added. The project's own power report (``make power-ratio``) counts the SRAMs
by their Liberty view alone and gives, at TT on the same parasitics:

========== ============== =========== ============ ==========
 Run        Cells (mW)     Clock (mW)  SRAMs (mW)   Ratio
========== ============== =========== ============ ==========
 workload   28.99          4.36        2.30
 idle       2.70           1.35        1.03         9.3%
 partial    6.19           1.72        1.11         21.4%
========== ============== =========== ============ ==========

Cells include the clock tree. The limits are 15% and 35%.

Not checked
===========

The RTL comparison rests 1,320 of 35,092 compare points (the CIC outputs) on random
cycles, not on a proof. The equivalence with the synthesized netlist is a full proof.
The sign-off DRC deck ran on 62 of the die's 308 windows, which is its rule for a die of
this size. ASAP7 has no antenna rules.
