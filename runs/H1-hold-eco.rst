Hold repair on the routed database (probe H1)
=============================================

Probe of the stage ``flow/hold_eco.tcl`` (5_4_hold) on a copy of R23's
routed, filled database (``5_3_fillcell.odb`` with ``5_1_grt.sdc``), in a
scratch copy of the repository with its own build folder, through the
ORFS ``run`` target as the flow calls it. Four tries were on 2 threads
and the fifth on 4, beside R23's resumed sign-off run and R24, so their
times are long.

Why
---

R23's routed database misses hold at FF by 19.7 ps on 82 endpoints and at
TT by 11.6 ps on 2 (SO23, R23 record), where its global route after both
repairs read -12.0 ps on 7. The flow had no hold repair after the router.

The margin that the chains never had
------------------------------------

``sf_hold_chains`` selects its endpoints with ``find_timing_paths
-slack_max``, and gave the margin in seconds (``$margin * 1e-12``). The
search reads that value in the session's time unit, which is ps with the
ASAP7 Liberty. On R23's routed database at FF, in a session of its own:

=========================  ==========
``-slack_max``             endpoints
=========================  ==========
``5``                      239
``5e-12``                  82
``0``                      82
=========================  ==========

So every margin that the flow gave the chains (15 ps after the tree, 20 ps
at the first repair at global routing, 10 ps at the second) read as 0:
only endpoints already negative got chains. R23's second repair at
global routing reported "339 endpoints below the 10 ps margin"; they were
the negative ones. Commit a88e3a0 gives the margin through
``sta::time_sta_ui``.

Tries
-----

=====  ==================================  ================================================
try    script                              result
=====  ==================================  ================================================
1      chains as in commit 4efc41c,        82 endpoints, 92 delay cells, 8 endpoints still
       5 ps margin                         negative (R4-to-R5 words whose setup slack at SS
                                           is under 40 ps); the legalization found no cell
                                           to place, since the new cells had been locked
                                           with the old (DPL-0033); script mended
2      margin in ps, short-branch rule     238 endpoints below 5 ps, 264 delay cells, none
                                           negative in the estimate; stopped on the cell
                                           count, since the fill had been counted
                                           (FLW-0982); script mended
3      as 2                                stopped at the router's call (a Tcl list in
                                           ``tee``); script mended
4      as 2, router on the changed nets    264 cells legalized, at most 1.8 um from where
       alone among the kept wires          ``insert_buffer`` put them; 236 wires removed;
                                           the router's first pass had 1,504,470 violations
                                           at 30% after 12 minutes (24.1 GB); stopped
5      10 ps margin, every signal net      513 endpoints below 10 ps, 590 delay cells,
       but the clock nets routed again     none negative in the estimate; 73,444 wires
       (commit 26d6bd9)                    removed, clock nets kept; the router's first
                                           pass ended with 282,461 violations and
                                           DRT-0206: 336 clock nets had pins that their
                                           kept wires no longer reached (136 balance
                                           nets, 175 tree and leaf nets, 19 split
                                           nets among them); it stopped there
6      as 5, every net routed again        590 delay cells; router 22857 3039 2050 29 1 0
                                           on 6 threads; extracted afterwards (own
                                           session): hold at FF -33.7 ps on 70
                                           endpoints, setup -80.4 ps before any swap
                                           (R23 before the stage: -19.7 ps on 82 and
                                           -46.7 ps)
=====  ==================================  ================================================

The short-branch rule: R23's worst R4-to-R5 path runs from
``r4_operation[24]`` through two buffers into ``_064555_/A1`` and
``_064556_/B1`` to ``r5_tag_word[58]/D``, while the long path into the
same register comes from ``push_presence[77]`` through ``_064555_/B``.
The chain at the endpoint would delay both; the rule puts the cell ahead
of the nearest input pin on the short path whose setup paths keep 40 ps.

Try 4 is the third time that a route of the changed nets alone among kept
wires failed on this floorplan (try E14 on R12, 3,785,525 violations after
its first pass; E19 on R14, DRT-1231 on a kept scan enable). Try 5 kept
the clock nets' wires alone, as the I/O ECO does on R22 and R23 without
trouble, but its router could not reach pins of 336 clock nets. The I/O
ECO adds 151 cells at the ports, while this stage put 590 beside
registers all over the core; why the kept clock wires no longer reached
their pins was not read further. The stage now routes every net again,
clock nets too, as the flow's own routing stage does. That moves the
clock arrivals as well as the data wires, which the 10 ps margin is meant
to absorb. Try 6 shows that it does not: the new route of every net,
clock nets included, moved hold by more than the margin, and the worst
hold at FF came out 14 ps worse than before the stage, with fewer
failing endpoints. The stage as it stands at commit 0fde1c0 therefore
does not mend hold, and R24 must not take it as it is.
