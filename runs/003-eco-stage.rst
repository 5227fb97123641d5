=======================
Run 003: the ECO stage
=======================

Cause
=====

The block needs a scripted ECO on the routed database, for the last hold, setup and limit fixes
that sign-off or a late change may ask for. It has to run as a stage of the flow on every
build, so it must leave a closed layout alone and still write its outputs.

Fix
===

The ``eco`` stage reads ``6_final`` with its SPEF at both corners, takes out the fill, notes
every cell with its master, place and nets, and opens an incremental global route. The block's
ECO script then repairs slew and capacitance where a pin is over its limit, and hold and setup
where the layout misses 5 ps, each only if it misses. The stage compares the cells with its
notes, legalizes the new and changed ones with all others held, takes the wires off every net
that they touch and routes those nets alone. Fill and supply connections go back in before
``7_eco`` is written and extracted.

The layout of this run met both margins, so the ECO changed nothing::

    ECO: 0 pins over their slew or capacitance limit
    ECO: hold 11.7 ps against a margin of 5.0 ps
    ECO: setup 34.1 ps against a margin of 5.0 ps
    ECO: 0 cells added, removed or changed, 0 nets to route again

To see the edit path work, we ran the stage on a copy of the same ``6_final`` with the ECO
margins raised to 36 ps of setup and 16 ps of hold::

    [INFO RSZ-0032] Inserted 523 hold buffers.
    [INFO RSZ-0051] Resized 5 instances: 1 up, 0 up match, 0 down, 4 VT
    ECO: 1053 cells added, removed or changed, 2268 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

After run 005 moved the edit and reroute steps into procedures that the route stage shares,
the same test on run 005's layout (margins 32 ps and 14 ps) added 651 hold buffers, resized 15
cells, rerouted 3,062 nets with no violation and reached 32.7 ps and 13.4 ps. The cell count
includes the drivers and loads whose nets changed.

Results
=======

============================ =============== ============== =====================
 Figure                       6_final         7_eco          7_eco, margins raised
============================ =============== ============== =====================
 Setup WNS at SS              +34.1 ps        +34.1 ps       +35.5 ps
 Hold WNS at FF               +11.7 ps        +11.7 ps       +15.2 ps
 Router violations            0               0              0
 Placed cells                 57,896          57,896         58,419
 Stage time                                   under 1 min    1.5 min
============================ =============== ============== =====================

Not checked
===========

Sign-off did not run on ``7_eco`` in this run. The ECO has no RTL patch of its own and no
``[frozen]`` table, since it is part of the flow and not a change asked for after freeze.
