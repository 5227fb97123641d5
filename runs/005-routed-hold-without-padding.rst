=========================================
Run 005: routed hold repair without padding
=========================================

Cause
=====

Two things in runs 002 to 004 needed changing. The route stage called the router's own
post-route repair command, and the clock tree script passed the tree builder two options of
the router's own (the skew bound and the slew aim). Neither is an OpenROAD command or option,
so the layout scripts no longer ran in OpenROAD. The second problem was the price of the repair.
In run 004 it inserted 1,252 hold buffers to bring 48 ends up to 10 ps, because the router's
hold repair also pads ends that already meet the margin narrowly.

Fix
===

The route stage now repairs with OpenROAD's own steps, which the ECO stage shares:
extraction and SPEF at both corners, ``repair_design``, ``repair_timing`` for setup and hold
inside an incremental global route, legalization of the changed cells with all others held,
wires taken off only the nets that those cells touch, detailed routing of those nets and a last
extraction. The router's own options now come from one hook file in the tool folder, which
every layout stage sources: the tree's skew and slew bounds, hold repair after routing that
pads only the ends that miss, and an ECO that keeps the cells it does not change in place. We
tried that hold option first on a copy of run 004's global route (50 buffers in place of 1,252,
with the same 10 ps at FF) and then put it in this run.

From the route log::

    timing ff: setup WNS 193.2 ps, TNS 0.0 ps, hold WNS 6.5 ps
    [INFO RSZ-0046] Found 48 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 50 hold buffers.
    edits: 100 cells added, removed or changed, 277 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    timing ff: setup WNS 193.2 ps, TNS 0.0 ps, hold WNS 9.9 ps

From the sign-off timing group::

    PASS  slack        36 of 36 items passed, 322 s
    PASS  clocks       16 of 16 items passed, 753 s
    figures: period_ns=0.941 setup_slack_ns=0.036896 hold_slack_ns=0.009157 timed_endpoints=47432

The worst hold at FF is between two words of a slot buffer's output FIFO
(``g_carrier[2].u_carrier.u_slot_buffer.g_entry[3].data[20]`` to ``g_entry[2].data[20]``). The
worst scan input is ``scan_in[0]`` at 12.9 ps in shift mode.

Results
=======

Runs 004 and 005 have the same RTL and the same layout up to global routing.

====================================== ==================== ====================
 Figure                                 Run 004              Run 005
====================================== ==================== ====================
 Hold buffers added after routing       1,252                50
 Nets routed again after repair         all of them          277
 Setup WNS at SS, flow / sign-off       +30.0 / +36.9 ps     +30.0 / +36.9 ps
 Hold WNS at FF, flow / sign-off        +10.9 / +10.7 ps     +9.9 / +9.2 ps
 Clock pin slew at TT, sign-off         33.4 ps              33.4 ps
 Port register skew, sign-off           12.9 ps              12.9 ps
 Placed cells                           57,727               56,525
 Cell area (no fill, decap, taps)       9,306 um2            9,217 um2
 Vt mix LVT / RVT / SLVT                27.5 / 61.8 / 10.7 % 28.1 / 61.0 / 10.9 %
====================================== ==================== ====================

Not checked
===========

Hold at sign-off came out 0.7 ps below the flow's 9.9 ps, so the routed hold margin goes from
10 to 12 ps in the next run to keep 10 ps at sign-off. The scripts have not been run in
OpenROAD itself, which cannot read the router's database. Only the timing group of sign-off ran.
