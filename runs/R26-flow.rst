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

Slack on the frozen final database (SO26k)
------------------------------------------

``signoff run signoff/sf_slice.toml --only slack`` on R26's frozen final
database, in an output folder of its own (SO26k, 10.6 minutes)::

  figures: period_ns=0.943 setup_slack_ns=3e-05 hold_slack_ns=-0.007513
  fail hold/shift/FF: -0.007513 ns (at least 0), scan_en to
    u_bank_0.tag_word[2]$_DFF_P_/SE; 1 of 35965 endpoints miss
  fail pending/hold/func/FF, pending/hold/func/TT, pending/hold/shift/TT:
    nothing fails under the pending row

Setup is met at SS (+0.03 ps), and hold in func is met at SS, TT and FF,
so three pending rows of R23's misses have nothing under them. The one
miss is in shift, at FF: ``scan_en``, launched at the mean clk arrival,
through the scan-enable tree (about 115 ps) to a bank 0 register whose
gated clock arrives 110 ps after that mean. The flow's sessions load the
func constraints, which hold ``scan_en`` at 0 and give it no delay, so
with the case analysis taken off these paths were untimed there and no
hold repair saw them. Commit 3f04548 gives the hold stage and the
Vt-swap edit stage the shift constraints' early bound on ``scan_en``; in
a probe session on this database (three corners, the final SPEF) that
reads the same endpoint at FF -6.5 ps, where func with ``scan_en`` free
read +6.9 ps. The repairs before the router do not time ``scan_en`` this
way yet.

State at the end of this record
-------------------------------

The make was stopped during its first sign-off steps, after SO26k: the
frozen ``signoff`` run, the I/O ECO's route and the I/O ECO's ``signoff``
run were stopped before they ended, and none of their figures were read.
When the make is taken up in the same clone, pulled to the commit that
holds 3f04548, the hold stage runs again (its script changed), then the
Vt-swap and final stages, and the sign-off steps of both revisions.
