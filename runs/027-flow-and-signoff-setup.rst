==========================================================
Run 027: the flow's timer and sign-off's on the halfbands
==========================================================

On the release 1.2 layout (run 026) the flow's timer read functional setup at SS at +13.2 ps
on its own extraction, with ``scan_en`` and ``test_mode`` held low, where sign-off read
+27.2 ps. We timed that layout four ways: the router's timer loaded as the ECO stage loads it
(both corners, ``constraints/ddc_func.sdc``), once with the flow's ``7_eco.spef`` and once
with sign-off's SS extraction, and OpenROAD's timer set up as sign-off sets it up (SS alone,
the SPEF read before and after the same constraints), again with each extraction. The last
of these gave +27.2 ps of setup and +22.0 ps of hold at SS, exactly sign-off's figures, so it
stands for sign-off below.

The path
========

The flow's worst path runs in carrier 2's HB1 from ``coefficient[11]`` to ``high_q[25]``, the
high half of the coefficient multiplier, through 23 cells, most of them full adders. Sign-off
puts the same two points at +35.8 ps. Figures are in ps, at SS, for the worst path between
those two points as each timer finds it:

=============================== =========== =========== =========== =========== ==========
 Component                       Flow,       Flow,       Corrected,  Corrected,  Sign-off
                                 own SPEF    sign-off's  own SPEF    sign-off's
                                             SPEF                    SPEF
=============================== =========== =========== =========== =========== ==========
 Launch clock latency            265.76      265.69      265.76      265.69      265.63
 Cell delays, data               850.63      843.27      834.15      827.92      827.89
 Wire delays, data               5.64        5.61        5.62        5.61        5.61
 Largest data slew               104.7       104.0       83.6        82.7        82.6
 Capture clock latency           228.22      228.09      228.22      228.09      228.09
 Clock reconvergence credit      24.76       24.81       24.76       24.81       24.77
 Uncertainty                     28.00       28.00       28.00       28.00       28.00
 Setup time                      30.76       30.98       30.76       30.98       30.97
 Slack                           +13.20      +20.35      +29.71      +35.70      +35.75
=============================== =========== =========== =========== =========== ==========

"Corrected" is the flow's timer with the router's timing file ``tools/timing.tcl`` sourced
after ``read_extracted``. The clock latencies, the reconvergence credit, the uncertainty and the
setup time agree within 0.25 ps throughout. Both timers read the same SDC, with 5% early and
late derates on cells and nets, 10% on the SRAM and 28 ps of setup uncertainty. Sign-off reads
its own copies of the sequential libraries with the clock gates' arc conditions removed, and
no clock latency moved because of it.

Causes
======

The 22.55 ps on this path come from two causes:

============================================ ============== ==================
 Cause                                        On the path    On the worst slack
============================================ ============== ==================
 Joint-input timing in the router             16.5 ps        11.4 ps
 The flow's extraction                        6.0 ps         2.6 ps
 What is left                                 0.05 ps        0.0 ps
============================================ ============== ==================

The shares on the worst slack are taken in that order (13.2 to 24.6 to 27.2 ps). The other
order gives 7.0 ps to each, since the worst path changes on the way.

Joint inputs. In functional operation ``coefficient[11]`` and ``coefficient[12]`` hold the
same value, because only the outer HB1 coefficient (39113) has bits 11 and 12 set, and the
other two coefficients and the idle value have both clear. With ``scan_en`` held low the
router's timer evidently takes the two registers to carry one signal, and by its default it
times a gate that both feed as switching on both inputs at once. Cell ``_064722_``, an AO21 whose A1
and B they drive, goes from 32.8 to 37.1 ps, and the later edges then make the branch through
``_064729_`` (an OA33x2 with 18 loads, 89 ps of slew against 71) the worst. Sign-off's timer
switches one input at a time. With ``scan_en`` free the scan inputs keep the registers apart,
so the flow's own constraints lose only 0.2 ps of worst slack to this (+24.4 against +24.6 ps),
and the earlier comparisons, made with those constraints, could not show it.

Extraction. From the same rules file, the flow's extraction gives 41.65 pF of wire
capacitance over all nets against sign-off's 36.96 pF (12.7% more, median 11.7% a net) and
2.1% less resistance. Wire delays on the path are 5.6 ps in both, so the extra load shows in
the cell delays, 6.2 ps over the 23 stages. This is the pessimism that earlier releases saw as
5 to 7 ps. We tried the router's other extraction engine versions and a context depth of 0,
which gave 7.1% more and 11.9% less capacitance than sign-off, so nothing in the flow's
settings brings the two together. The difference is on the safe side, so we leave it.

Correction
==========

``tools/timing.tcl`` turns the joint-input timing off in a session that has read the
extraction, with the router's own setting, and the metal-only ECO stage of release 1.3
sources it. The stages themselves
are unchanged, so the release 1.2 database rebuilds as released. Functional mode, with the
flow's own extraction unless stated:

=================== ============ ============ =========================== ==========
 Figure              Flow         Corrected    Corrected, sign-off's SPEF  Sign-off
=================== ============ ============ =========================== ==========
 Setup at SS         +13.2 ps     +24.6 ps     +27.2 ps                    +27.2 ps
 Hold at SS          +22.2 ps     +22.2 ps     +22.1 ps                    +22.0 ps
 Setup at FF         +193.4 ps    +193.4 ps    +194.0 ps                   +192.3 ps
 Hold at FF          +7.1 ps      +7.1 ps      +7.1 ps                     +7.0 ps
=================== ============ ============ =========================== ==========

The flow's report lines before and after the file is sourced::

    timing ss: setup WNS 13.2 ps, TNS 0.0 ps, hold WNS 22.2 ps
    timing ff: setup WNS 193.4 ps, TNS 0.0 ps, hold WNS 7.1 ps
    timing ss: setup WNS 24.6 ps, TNS 0.0 ps, hold WNS 22.2 ps
    timing ff: setup WNS 193.4 ps, TNS 0.0 ps, hold WNS 7.1 ps

The corrected timer on sign-off's extraction reads HB2's worst path (carrier 3, ``low_q[0]``
to ``acc_q[35]``) at +27.19 ps, against sign-off's +27.20 ps.

Not checked
===========

- Shift mode and the TT corner were not compared.
- The stages still repair and recover power with joint-input timing on. Whether to turn it off
  there too was not tried, because it would change the released database.
- At FF the corrected timer reads setup 1.7 ps better than sign-off on the same extraction.
  The router warns, at every load of both corners, that it passes over the A-to-Y arcs of the
  RVT XOR2 and XNOR2 cells at FF (1,850 cells), whose FF library is a newer issue than the
  rest. That may be the reason, and it could hide a hold path at FF. It was not followed up.
- Which extraction is nearer the silicon is not known. Only their difference was measured.
