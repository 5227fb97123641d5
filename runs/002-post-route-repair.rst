=====================================
Run 002: repair after detailed routing
=====================================

Cause
=====

Run 001 reached GDS with setup +50.2 ps and hold -8.1 ps in the finish stage's report. Those
figures were wrong in both directions. The stage wrote its SPEF but never read it back, so the
timer saw no wires at all::

    [WARNING STA-9772] The design is placed, but its wires have no parasitics: see estimate_parasitics.
    worst slack max 50.23
    worst slack min -8.06

Read back at each corner, the same SPEF gave setup +22.0 ps at SS and hold +5.0 ps at FF, the
worst hold being ``scan_in[7]`` into the SI pin of ``u_bridge.held_write_data[17]``, the first
flop of chain 7. No repair had run on routed wires, so the only hold margin left was the 5 ps
that the global-route repair aimed at, and sign-off's own extraction can take a few ps of that.

Fix
===

The route stage now extracts the routed layout, reads the SPEF for each corner and runs the
router's repair on the extracted wires, aiming at 10 ps of setup and 10 ps of hold. Each
round reroutes only the nets that it touched and extracts again. The finish stage reads its
SPEF at both corners and prints setup and hold for each. The scan input paths need nothing of
their own, because the layout constraints leave ``scan_en`` free and give ``scan_in`` a
minimum input delay of 0, as the shift mode does.

From the route log::

    [INFO RCX-0910] Routed: setup slack 29.131, total 0.000, hold slack 7.040, pins at or over limits 0.
    [INFO RSZ-0032] Inserted 1242 hold buffers.
    [INFO RCX-0911] Round 1 kept: setup slack 29.134, total 0.000, hold slack 10.956, pins at or over limits 0.

The sign-off timing group (corners, parasitics, slack, clocks, electrical, sdc, constrained and
exceptions) passed on the final layout::

    PASS  slack        36 of 36 items passed, 288 s
    PASS  clocks       16 of 16 items passed, 631 s
    figures: period_ns=0.941 setup_slack_ns=0.034083 hold_slack_ns=0.010569 timed_endpoints=47432

The flow's extraction and sign-off's agree closely: sign-off reads setup 5 ps better and hold
0.4 ps worse. In shift mode at FF the scan inputs have 22 to 40 ps of hold.

Results
=======

RTL changed between the two runs (the slot buffer fix), so cell counts differ.

====================================== ================ ================ ==================
 Figure                                 Run 001 printed  Run 001 re-timed Run 002
====================================== ================ ================ ==================
 Setup WNS at SS, flow                  +50.2 ps         +22.0 ps         +29.1 ps
 Hold WNS at FF, flow                   -8.1 ps          +5.0 ps          +11.0 ps
 Setup WNS at SS, sign-off              not run          not run          +34.1 ps
 Hold WNS at FF, sign-off               not run          not run          +10.6 ps
 Clock pin slew at TT, sign-off         not run          not run          38.6 ps
 Port register skew, sign-off           not run          not run          9.5 ps
 Placed cells                           not counted      not counted      59,644
 Cell area (no fill, decap, taps)       not counted      not counted      9,431 um2
 Vt mix LVT / RVT / SLVT                29 / 60 / 11 %   29 / 60 / 11 %   22 / 67 / 11 %
====================================== ================ ================ ==================

The router's detailed route ended with no violations in both runs, and global routing with no
overflow.

Not checked
===========

Only the timing group of sign-off ran. The layout, deck, power and logic checks were left for
the full run. The repair added 1,242 hold buffers to lift 37 ends past 10 ps, because it also
pads ends that meet the margin narrowly. That is 0.6% of cell area, which we accept for now.
