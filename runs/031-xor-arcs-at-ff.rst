==========================================
Run 031: the RVT XOR2 and XNOR2 arcs at FF
==========================================

At every load of the FF corner the router warns that it drops a timing group of the RVT
XOR2x1, XOR2x2, XNOR2x1 and XNOR2x2 cells (1,850 cells in release 1.3). We looked at what
the libraries hold, what the router and OpenROAD's timer make of it, and what it does to
hold at FF on the release 1.3 layout.

Cause
=====

The platform's ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz`` is a link to a later version,
``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407``, characterized years after the
rest of the kit. In it, each input of an XOR2 or XNOR2 cell has three timing groups to
``Y``: the two conditional ones that every other library has (for XOR2x1 and input A,
``when : "!B"`` positive unate and ``when : "B"`` negative unate) and a third with no
``when`` and ``timing_sense : non_unate``. The SS and TT RVT files and the LVT and SLVT FF
files have the two conditional groups only. Pin names, ``related_pin``, ``sdf_cond``, units
(ps, fF) and the 7x7 table indices agree. The FF file's delay template is named
``delay_template_7x7`` with a wider default load index, but every table gives its own
indices, so that changes nothing. The half adder ``HAxp5`` has the same extra groups, and
the design does not use it.

The router, like OpenROAD's timer with several corners, builds its timing arcs from the
cell that the netlist is linked to, which is the SS cell because SS is read first, and maps
each corner's groups onto those arcs. The unconditional FF group has no counterpart in the
SS cell, so it is dropped, for input B as well as for A, although the warning names A
only. The conditional groups of both inputs are mapped and timed with the FF tables, so
the flow does see paths through these cells at FF.

Sign-off times FF in a session of its own, with the FF libraries alone, and there the
unconditional group is an arc like any other. Its tables are copies of the negative-unate
group's tables (x1 cells) or a mix of both groups' tables (x2 cells), and a non-unate
group applies them to all four edge pairs. For XOR2x1 ``_060037_`` in carrier 3's HB1,
A falling to Y falling takes 6.6 ps in sign-off's timer by that group, and 16.5 ps in the
router's by the ``!B`` group. The extra edges matter most where an input and the output
move the same way, since the conditional tables for those edges are the slower ones. They
lower hold slack, and through the x2 cells they can also add delay on the late side, but
the worst setup slack at FF does not move.

Why the flow cannot time the group
==================================

A group that only the FF file has cannot be mapped while the SS cell is the linked one.
Each way round changes other timing:

- Reading the FF libraries first links the cells to the FF file, and the router then times
  the unconditional group at SS with the FF tables.
- Defining the corners as scenes gives the same mapping as before.
- Adding an unconditional group to a copy of the SS library changes SS timing, because
  one non-unate table serves two edge pairs whose conditional tables differ.
- Folding the group into the FF conditional groups changes their tables and setup at FF.
- Removing the group from a copy of the FF library ends the warning, but the flow then
  times exactly what it timed before, and the gap to sign-off stays hidden.

None of these was put into the flow.

Hold at FF through these cells on release 1.3
=============================================

``make xor-hold`` (``flow/lib/xor_hold.tcl``) now gives the first figure below for any
finished sign-off run; on run 029's ECO configuration it reads +14.803 ps over 1,502
endpoints, as here.

OpenROAD's ``sta`` read sign-off's FF library list (its own copies of the sequential
libraries included), the netlist written from the DEF that sign-off read, sign-off's FF
parasitics and ``constraints/ddc_func.sdc`` or ``ddc_shift.sdc``. It gives +7.025 ps of hold
over all endpoints, as sign-off does, and the hold slacks that sign-off recorded at the
endpoints below match it to the femtosecond. The router was loaded as a flow stage loads
it, on the same parasitics and constraints, with ``tools/timing.tcl``.

================================ ============= ============= ==================================
 Figure                           Sign-off      Router        Where
================================ ============= ============= ==================================
 Worst hold through the cells,    +14.803 ps    +14.842 ps    ``g_carrier[0].u_carrier.u_hb1``
 functional                                                   ``.acc_i[0]`` D, through XOR2x2
                                                              ``_089738_`` (A to Y, falling)
 Worst hold through the cells,    +14.831 ps    +14.869 ps    the same path
 shift
 Largest difference               +82.321 ps    +92.211 ps    ``g_carrier[3].u_carrier.u_hb1``
                                                              ``.low_i[16]`` D, through XOR2x1
                                                              ``_060037_``
 Least sign-off slack among the   +47.821 ps    +51.696 ps    ``g_carrier[0].u_carrier.u_hb1``
 endpoints more than 1 ps apart                               ``.acc_q[29]`` D, through XNOR2x1
                                                              ``_098535_`` (input B)
================================ ============= ============= ==================================

Of the 1,502 endpoints that paths through these cells reach, 287 read more than 1 ps less
hold slack in sign-off, by 9.9 ps at most: 205 of them through XOR2x1, 56 through XNOR2x1,
23 through XNOR2x2 and 3 through XOR2x2. Another 47 read 0.3 to 1 ps less, and the other
1,168 agree within 0.3 ps. The figures are the same in both modes. With the 12
unconditional groups taken out of a copy of the FF file, ``sta`` agrees with the router
within 0.37 ps at every one of the 1,502 endpoints, so the groups account for the whole
difference. Setup at FF is the same with and without them (+192.45 ps in ``sta``), so they
are not the cause of the 1.7 ps of FF setup between the flow and sign-off noted in run 027.

Release 1.3 therefore meets hold at FF through these cells by 14.8 ps in sign-off's
reading, and nothing needs mending. The risk is for later layouts: the flow's hold repair
aims at 6 ps after routing and the ECO at 5 ps, and a path through an RVT XOR2x1 or XNOR2x1
can read up to 10 ps better in the flow than in sign-off.

Not checked
===========

- Only the functional and shift modes of release 1.3 at FF were compared. No other layout
  was timed, and the SS and TT RVT libraries have no such groups.
- Sign-off's own run was not repeated. Its recorded per-endpoint slacks were compared with
  ``sta`` at the four endpoints named above.
- No hold margin for these cells was tried in the flow.
