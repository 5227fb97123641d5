======================
Run 004: hand-off views
======================

Cause
=====

The hand-off needs the layout as GDS, a LEF abstract, timing models at SS and FF, the
scan-inserted netlist, the SPEF and the constraints, all from the last layout. This run took
the RTL with the slot buffer fix through the ECO stage and wrote them with ``make views``.

Fix
===

``make views`` takes ``7_eco`` once the ECO has run. Each timing model is written in a router
session with only its own corner's libraries, from ``constraints/ddc_views.sdc``, which has
the clocks and port budgets but no ``set_driving_cell``. The abstract blocks every used layer
over the die and keeps the signal pins on M4 and M5 and the supply pins on M9. The netlist
leaves out fill, decap and tap cells. The mode files are the timer's own write-out of
``ddc_func.sdc`` and ``ddc_shift.sdc`` on this layout, so the port budgets name the reference
registers that the mean clock arrival picked.

The two models differ as they should. The clock-to-output of ``m_axis_tvalid`` at the
smallest load reads 340 ps at SS and 194 ps at FF.

The sign-off timing group passed on this run's final layout::

    PASS  slack        36 of 36 items passed, 326 s
    PASS  clocks       16 of 16 items passed, 741 s
    figures: period_ns=0.941 setup_slack_ns=0.036884 hold_slack_ns=0.010682 timed_endpoints=47432

Results
=======

====================================== ==================
 Figure                                 Run 004
====================================== ==================
 Setup WNS at SS, flow / sign-off       +30.0 / +36.9 ps
 Hold WNS at FF, flow / sign-off        +10.9 / +10.7 ps
 Clock latency at SS, sign-off          242 ps
 Clock skew, sign-off                   23.3 ps
 Port register skew, sign-off           12.9 ps
 Clock pin slew at TT, sign-off         33.4 ps
 Placed cells                           57,727
 Cell area (no fill, decap, taps)       9,306 um2
 Vt mix LVT / RVT / SLVT                27.5 / 61.8 / 10.7 %
 Die                                    133.056 x 210.33 um
====================================== ==================

Not checked
===========

No top-level design reads the views yet, so the abstract and the models are untested in use.
The models leave out the exceptions that have ``-through`` or ``-to``, which the router warns
makes them slightly tight. The models' cell area is the sum of the cells and SRAMs (14,721 um2),
not the die.
