===================================================================
Runs 020 to 024: spare cells, the tree's skew bound, power recovery
===================================================================

These runs added the spare cells and the power recovery to the flow of run 019, and found
that the tree builder's behaviour at a 25 ps skew bound depends on the placement. All of
them use the netlist of run 013 and 8 threads. Power figures are at TT on run 013's workload
activity, so they compare layouts; the release run gives the final netlist's own figure.

Spares and the tree (runs 020 to 022)
=====================================

With 45 spare clusters (36 west of the SRAMs and nine down the east band), the tree builder
at a 25 ps bound built either a balanced tree of 650 to 700 cells (setup about +30 ps at SS)
or gave up balancing, with 374 cells and a skew of 28.6 ps. Which one it built followed small
changes of the placement: the ties of four inputs (1,215 spares, over 2% of the cells) gave
the first, ties of eight (990 spares) the second. The second tree
left the link port registers on a slow branch, 38 ps behind the mean arrival at FF:

::

    clkbuf_0_clk_dsp (BUFx8)      21.6  ->  clkbuf_leaf_2 (BUFx16f)  76.0
    clkbuf_leaf_11 (BUFx12)       32.0  ->  clkbuf_leaf_26 (BUFx4)   43.6
    u_link_in.sample_data[8]/CLK  176.2 ps at FF, against 138.4 ps for the mean

Port budgets count from the mean, so every link input needed five hold buffers at FF,
205 ps at SS, and setup on the link inputs fell to +17.5 ps. Bounds of 32 and 40 ps gave
the same tree. A script that moved the link leaf up the tree to the mean arrival found no
better tap, because the upper buffers lie far from the west edge, and was dropped. A bound
of 15 ps (and of 20 ps, the same tree) balanced the tree in 417 cells (run 023):

===== ===================================== ======== ============== ========== ========= ==========
 Run   Change                                Tree     Latency at SS  Setup SS   Hold      Full load
                                                                                buffers
===== ===================================== ======== ============== ========== ========= ==========
 019   no spares, bound 25 ps                409      227 to 259 ps  +31.9 ps   536       27.90 mW
 020   1,215 spares (ties of four), 25 ps    690      265 to 283 ps  +32.2 ps   635       28.83 mW
 021   990 spares, 25, 32, 40 or 50 ps       374      227 to 255 ps  +17.5 ps   1,313     28.09 mW
 022   as 021, routed hold aimed at 6 ps     374      227 to 255 ps  +17.5 ps   1,154     not read
 023   990 spares, 15 or 20 ps               417      255 to 272 ps  +31.5 ps   449       28.36 mW
===== ===================================== ======== ============== ========== ========= ==========

Run 022 also aimed routed hold repair at 6 ps in place of 12 ps, and the route stage then
added one hold buffer in place of about 160. Run 023 kept that.

Power recovery (run 024)
========================

Run 024 is run 023 with the recovery of ``flow/lib/power_recovery.tcl`` in the route stage.
Downsizing by slack made 2,959 cells smaller in its first round and 912 in its second, and
took setup at SS from +31.7 to +27.0 ps; after the touched nets were routed again it read
+24.9 ps. The swap to RVT then started from 2,080 registers and 16,679 other cells with
slack above the floor.

The swap changed 8,832 cells to RVT and kept setup at +24.9 ps in the flow. The finish stage
read +24.4 ps at SS and +7.1 ps of hold at FF on its own extraction; sign-off read +27.2 ps
and +7.0 ps. Cell area fell from 9,261.0 to 9,195.5 um2 (spares included), the LVT share
from 22.7% to 10.2% and the SLVT share from 11.7% to 8.6%, and full-load power at TT on
run 013's activity from 28.36 to 27.73 mW (27.75 mW on run 024's own activity). Run 024 is
the release layout; the release record (``runs/024-release-1.2.rst``) gives its sign-off.
