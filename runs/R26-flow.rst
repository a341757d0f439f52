R26: make signoff of the three-corner hold flow
===============================================

What was run
------------

One ``make signoff`` in a clean clone of commit d8edd61, on the RTL of
ee9c9f5, with 8 threads as the flow pins them. It is the first layout of
the flow in which every timing session holds SS, TT and FF and every hold
repair judges all three (``runs/H2-hold-corners.rst``). The stages up to
the hold stage read the same files at d8edd61 as at 726acc2. The clone
was pulled to 726acc2 while its hold stage ran, before its Vt-swap stage,
since the Vt-swap edit stage of d8edd61 stops on a missing procedure
(``flow/vt_apply.tcl``, mended in 56a5928); the same make went on, and
ran that stage and all after it from the pulled files. The other files
that the pull changed are documents and run records.

The figures below are the stages' own timing reads, in their sessions:
placement estimates after the tree, global-route parasitics at global
routing, and the platform's extraction after the router. No ``signoff``
figure of this run has been read yet.

Stages
------

===========================  =====  ==========================================================
stage                        ended  figures
===========================  =====  ==========================================================
synthesis to placement       09:45  1 h 13 min from the start (R25r: 52 min with two corners)
tree (``4_cts``)             10:20  17 delay cells in chains for 17 endpoints below 15 ps;
                                    hold then SS +32.4, TT +22.4, FF +14.0 ps, none below 0
                                    (placement estimates)
first repair at global       10:43  before it, on the global route with annotated arrivals:
routing (``eco.tcl``)               setup SS -202.0 ps on 897 endpoints, hold SS -17.8 ps on
                                    11, TT -52.3 ps on 83, FF -71.0 ps on 307; the resizer put
                                    234 hold buffers
second repair at global      11:33  setup -102.0 to +4.3 ps after 44 minutes of sizing and Vt
routing (``grt_timing``)            swaps; 658 delay cells for 498 endpoints below 10 ps, none
                                    left negative; hold then SS +24.0, TT +16.1, FF +9.4 ps
router                       12:15  0 violations (23,559, 3,021, 2,005, 23, 2, 2, 0), 35.4
                                    minutes in the router, 19.8 GB
routed database, extracted   12:20  setup SS -17.7 ps (TNS -220.4 ps); hold SS +3.8, TT
                                    +1.0 ps, FF -12.6 ps on 30 endpoints
hold stage, round 1          13:02  395 delay cells for 366 endpoints below 10 ps at some
                                    corner, none left negative in the estimate; every net
                                    routed along the kept global routes, 0 violations (23,935,
                                    3,031, 2,024, 24, 0) in 33.7 minutes, 23.1 GB; extracted
                                    again: hold SS +26.9, TT +16.5, FF +6.9 ps, none below 0
                                    at any corner, so the stage ended after one round; setup
                                    SS -21.4 ps (TNS -244.1 ps)
Vt swaps                     13:12  12 swaps; setup SS +0.03 ps; hold read again at every
                                    corner on the swapped cells: SS +26.9, TT +16.5, FF
                                    +6.9 ps, no swap taken back
===========================  =====  ==========================================================
