Flow through placement
======================

These are the runs of the ORFS flow on the slice from synthesis to the
legalized placement (``3_place.odb``). Timing is at SS with scan, clock gates,
5% OCV (10% on the SRAM) and 28 ps setup uncertainty from the SDC, on
placement parasitics with ideal clocks, so hold figures come before any
repair. The commands, from the repository root::

    make place                      # synthesis, floorplan and placement
    make check_floorplan            # floorplan and scan targets
    make check_floorplan_case       # the same check must fail on tests/cases/pin_sides_wrong.tsv
    make place_image                # doc/images/place.png, 1,000 pixels wide
    signoff run signoff/sf_slice.toml --early build/flow/results/asap7/sf_slice/base/3_place.odb --out build/signoff_early

Timing comes from an OpenSTA session on ``3_place.odb`` with both corners
loaded, the mode's SDC and ``estimate_parasitics -placement``.

Results
-------

The last run is the 12-way RTL with its 16 SRAMs:

=============================  ==================  ==================
Figure                         Synthesis           Placement
=============================  ==================  ==================
Standard cells                 62,826              66,858
Cell area (um2)                8,678               10,026
Flops                          10,587 and 8        10,587 SDFH and 8
Clock gates (ICGx1)            40                  40
Utilization                    44.7% (floorplan)   45.5%
LVT, SLVT share of cells       0, 0                13.9%, 0.7%
Setup WNS, TNS at SS, func     \-                  -1.3 ps, -4.9 ps
Setup at SS, shift             \-                  met, worst +69 ps
Hold at FF, ideal clocks       \-                  -8.7 ps
Placer congestion              \-                  1.0% of tiles over
Runtime                        5:29                43 min
=============================  ==================  ==================

Utilization counts cells, taps and SRAMs over the core. The eight flops
besides the SDFH are the ``reset_sync`` ones; seven endpoints fail setup, and
36:45 of the placement time is global placement.

The core is 538.3 x 133.9 um (4.02:1) in a die of 542.6 x 138.2 um, sized
from 10,700 um2 of cells (9,475 with the scan flops, plus 15%) and 16 SRAMs at
46%. The SRAMs stand at y 52.1 to 136.1 um, with 15 um channels and a central
gap of 120 um. The floorplan check passed all 23 items and failed on the
wrong pin-side table as it must::

    FAIL  ports on their edges (75 misplaced: probe_req_credit {probe_req_data[0]} ...)
    check_floorplan: 22 passed, 1 failed

``signoff --early`` on this database ended SIGNOFF PARTIAL with lock,
placement, exceptions, constrained and sdc passing.

Scan: chain 0 holds the 127 ``ring_clk`` flops and chains 1 to 15 hold 697 or
698 ``clk`` flops each. Two synchronizers were found and kept as stage pairs.
The ``scan_en`` tree has three levels (471, 26 and 3 buffers) and reaches the
last SE pin at 783 ps, 69 ps inside the 943 ps bound.

Where setup failed
------------------

Before the setup repair ahead of detailed placement, 914 endpoints failed,
by up to 138 ps on this RTL and 180 ps on the one before it. Nearly all of
them sit in the way-check's R4 and R5 stages (figures from the run before,
same 12-way RTL):

===========  =========  ===============================================
Endpoints    Worst      From, to
===========  =========  ===============================================
312          -180 ps    update queue hit, ``u_waycheck.r4_tag_word``
12           -121 ps    update queue hit, ``r4_uncorrectable``
310          -93 ps     ``u_waycheck.r4_operation``, ``r5_tag_word``
79           -70 ps     ``r4_operation``, ``push_presence``
39           -66 ps     ``r4_operation``, ``lookup_rsp_data``
===========  =========  ===============================================

The R4 path starts at a registered queue hit, fans out through three buffers
to the bypass select of a 128-bit word, then runs the SEC-DED syndrome and
correction::

    u_update_queue.g_macro[0].macro_hit[11]  CLK->QN   129.9   129.9
    place38620/Y  (fanout 27)                           61.8   249.1
    bypass mux                                                   513.8
    syndrome XORs                                                813.9
    u_waycheck.r4_tag_word[99]/D                                1024.3
    required                                                     872.2

R4 carries both the bypass from the update queue and the correction. Repair
with LVT and SLVT closes it at placement, but it is the stage to watch once
the tree adds skew.

Decisions along the way
-----------------------

=======================================  =======================================
Seen, and its cause                      Fix
=======================================  =======================================
Global placement stalled at overflow     The halo is only the cut rows; it then
0.3 (GPL-0305 after 23 min) while the    converged in 2 min.
SRAMs had instance halos.
Detailed placement ran past 15 min with  They are removed before legalization
partial blockages in the channels (7 s   (``flow/pre_detail_place.tcl``).
without).
DPL-0004 on 228 taps under hard          Those blockages are soft.
blockages over the reserved tops.
Port buffering took HB3xp67 once HB      HB cells are barred until hold repair.
cells were allowed.
``scan_en`` held by case analysis had    Its own fanout tree is built, and then
85 ns slew at SE pins; repair on the     repair_design runs on it.
one net strung 60 repeaters (2.9 ns).
signoff ``constrained`` failed on        In shift it is an asynchronous input,
10,667 SE pins with ``scan_en`` clocked  bounded to 943 ps.
by both clocks in shift.
16,848 SLVT cells (24%) after a later    Each stage runs alone under make's own
stage resynthesized with its own list.   dependencies.
16 SRAMs in a core for 20, and two       ``FLOOR_MACRO_COUNT``, and a row plan
channels facing two banks (12 ways).     for four SRAMs a bank.
=======================================  =======================================

The run that resynthesized with LVT and SLVT allowed is worth keeping in mind:
it placed with internal paths within 4 ps and 16% SLVT cells, where RVT
synthesis left R4 at -152 ps before repair.

Not checked yet
---------------

- The clock tree, the post-tree hook (``flow/post_cts.tcl``; its SDC re-read
  was only tried on a placed database), routing, the V6 and V7 cut pitches and
  the M8 resistance values have not run.
- Global routing ran once as an estimate, on the 16-way placement before the
  tree (M2 to M7, adjustment 0.25): no overflow, 22.8% of resources used.
- A later run on the same RTL with the current row plan (eight channels and
  a 150 um gap) gave -4.45 ps and -32.7 ps at SS in func, and its
  ``scan_en`` tree reached the SE pins at 722 ps (+119 ps in shift).
- Hold is not repaired before the tree.
