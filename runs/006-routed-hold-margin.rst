=================================
Run 006: routed hold margin 12 ps
=================================

Cause
=====

In run 005 the routed hold repair aimed at 10 ps and padded only the ends that missed. The
flow read 9.9 ps at FF after the rerouted nets were extracted again, and sign-off read 9.2 ps.
Across runs 002 to 005 sign-off read hold 0.2 to 0.7 ps worse than the flow on the same wires,
and the rerouted nets cost another 0.1 ps, so a 10 ps aim cannot land 10 ps at sign-off.

Fix
===

The routed hold margin goes from 10 to 12 ps. Nothing else changed, so the layout is the same
as run 005's up to global routing::

    timing ff: setup WNS 193.2 ps, TNS 0.0 ps, hold WNS 6.5 ps
    [INFO RSZ-0032] Inserted 249 hold buffers.
    edits: 500 cells added, removed or changed, 1355 nets to route again
    timing ff: setup WNS 193.2 ps, TNS 0.0 ps, hold WNS 11.7 ps

The ECO stage found nothing to mend, and the views and the layout picture were written from
this run's ``7_eco``. Sign-off's timing group::

    PASS  slack        36 of 36 items passed, 277 s
    PASS  sdc          21 of 21 items passed, 690 s
    figures: period_ns=0.941 setup_slack_ns=0.036951 hold_slack_ns=0.01121 timed_endpoints=47432

Results
=======

====================================== ==================== ====================
 Figure                                 Run 005              Run 006
====================================== ==================== ====================
 Routed hold margin                     10 ps                12 ps
 Hold buffers added after routing       50                   249
 Setup WNS at SS, flow / sign-off       +30.0 / +36.9 ps     +30.0 / +37.0 ps
 Hold WNS at FF, flow / sign-off        +9.9 / +9.2 ps       +11.7 / +11.2 ps
 Worst scan input hold at FF, shift     12.9 ps              12.9 ps
 Clock pin slew at TT, sign-off         33.4 ps              33.4 ps
 Port register skew, sign-off           12.9 ps              12.9 ps
 Clock skew / latency at SS, sign-off   23.3 / 242 ps        23.3 / 242 ps
 Placed cells                           56,525               56,724
 Cell area (no fill, decap, taps)       9,217 um2            9,231 um2
 Vt mix LVT / RVT / SLVT                28.1 / 61.0 / 10.9 % 28.0 / 61.2 / 10.8 %
====================================== ==================== ====================

Not checked
===========

Only the timing group of sign-off ran. Placement, routing, DRC, LVS, power, IR drop and the
logic checks wait for the full run. The cell counts and the Vt mix are the flow's own count of
placed cells without fill, decap, taps and SRAMs.
