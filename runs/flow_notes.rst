Flow through global placement
=============================

These are the first runs of the ORFS flow on the slice, from synthesis to the
legalized placement (``3_place.odb``), at the SS corner with scan, clock gates,
5% OCV and 28 ps setup uncertainty in the SDC. Clocks are still ideal, so hold
figures are before any repair. The run command, from the repository root::

    make place                      # synthesis, floorplan and placement
    make check_floorplan            # floorplan and scan targets
    make check_floorplan_case       # the same check must fail on tests/cases/pin_sides_wrong.tsv
    make place_image                # build/flow/reports/asap7/sf_slice/base/place.png
    signoff run signoff/sf_slice.toml --early build/flow/results/asap7/sf_slice/base/3_place.odb --out build/signoff_early

Timing below comes from an OpenSTA session on ``3_place.odb`` with both
corners loaded and placement parasitics (``estimate_parasitics -placement``).

Results
-------

=============================  =================  =================
Figure                         Synthesis          Placement
=============================  =================  =================
Standard cells                 70,605             75,803
Cell area (um2)                9,604              11,215
Flops (scan after floorplan)   10,629 + 8 async   10,629 SDFH + 8
Clock gates (ICGx1)            40                 40
Utilization (cells, taps,      44.7% at the       45.7%
SRAMs over the core)           floorplan
LVT / SLVT share               0 / 0              17.7% / 0.03%
Setup WNS / TNS, SS, func      -95 ps before      -152 ps / -96.7 ns
                               wires              (1,481 endpoints)
Setup, SS, shift               \-                 met (worst +236 ps)
Hold, FF, ideal clocks         \-                 -7.5 ps
Placer congestion (RUDY)       \-                 3.6% of tiles over
Global route overflow          \-                 0 (12:52, 1.56 m)
Runtime                        5:05               22 min with
                                                  floorplan
=============================  =================  =================

The core was sized from ``FLOOR_CELL_AREA`` = 11,800 um2: the first synthesis
gave 9,604 um2 of cells, the scan swap took that to 10,381 um2, and 15% is kept
for the tree and repair. At 46% of cells and macros this gives a core of
590.5 x 146.9 um (4.02:1), where the plan had 560 x 140 um from 7,800 um2. With
the central gap held at 60 um, the ten channels came out 19.6 um wide.

Scan: 10,629 flops became SDFH and were stitched into 16 chains. Chain 0 holds
the 127 ``ring_clk`` flops, chains 1 to 15 hold 700 or 701 ``clk`` flops each.
Two synchronizers were found and kept as stage pairs. The eight ``reset_sync``
flops stay unscanned.

The floorplan check passed all 22 items; the case with one wrong pin side
failed as it must (``FAIL ports on their edges (75 misplaced ...)``).

Where setup fails
-----------------

All 1,481 failing endpoints are in the way-check's R4 and R5 stages and the
walker's table:

===========  =========  ===============================================
Endpoints    Worst      From, to
===========  =========  ===============================================
416          -152 ps    update queue hit, ``u_waycheck.r4_tag_word``
415          -111 ps    ``u_waycheck.r4_operation``, ``r5_tag_word``
112          -111 ps    ``r4_operation``, ``push_presence``
16           -110 ps    ``r4_operation``, ``u_walker.table_filled``
16           -94 ps     update queue hit, ``r4_uncorrectable``
32           -72 ps     ``r4_operation``, ``lookup_rsp_data``
206          -51 ps     ``push_presence_write``, walker table fields
===========  =========  ===============================================

The worst path starts at an update-queue hit register, fans out through three
buffers to the bypass select of a 128-bit word (about 350 ps), then runs the
SEC-DED syndrome and correction (six XOR levels, about 550 ps)::

    u_update_queue.g_macro[0].macro_hit[11]  CLK->QN   129.9   129.9
    place38620/Y  (fanout 27)                           61.8   249.1
    _096200_ .. _096208_  bypass mux                             513.8
    _096209_ .. _096417_  syndrome XORs                          813.9
    u_waycheck.r4_tag_word[99]/D                                1024.3
    required                                                     872.2
    slack                                                       -152.1

The R4 stage carries both the bypass from the update queue and the correction,
which the plan's budget (about 780 ps for the decode) did not count together.
The R5 stage from ``r4_operation`` misses by up to 111 ps. These are RTL
matters: taking the queue hit one stage earlier, so R4 sees a registered
select, or carrying the queue entries' check bits so the bypassed word needs
no new syndrome, would each remove most of the R4 miss.

Decisions from bring-up
-----------------------

Before the RTL was complete the scripts were brought up on a placeholder
netlist with the block's ports and the twenty SRAMs. Each item below was
seen there and fixed before the runs above.

- Global placement did not converge (overflow stayed near 0.3 and the run
  ended with GPL-0305 after 23 minutes) while the SRAMs had instance halos in
  the database. Without them it converged in two minutes. The halo is now only
  the cut rows (``MACRO_ROWS_HALO_X`` and ``_Y``).
- The detailed placer did not finish in 15 minutes with partial blockages in
  the channels, and took 7 s without them. They shape global placement and are
  removed just before legalization (``flow/pre_detail_place.tcl``).
- Hard blockages over the reserved channel tops failed the legality check on
  the taps in those rows (DPL-0004, 228 cells). They are soft now.
- With the HB cells allowed, port buffering took HB3xp67 for input and output
  buffers. They are barred until the hold repair after the tree.
- The flow's SDC holds ``scan_en`` at 0, so repair left its fanout unbuffered
  (85 ns slew at the SE pins). The stitch step builds its tree with the hold
  lifted.
- In shift mode, ``scan_en`` with a delay against each clock made paths of one
  domain a crossing from the other, and ``signoff --early`` failed
  ``constrained`` on 10,667 SE pins. It is now an asynchronous input in shift,
  bounded to 943 ps like the crossings.

Not checked yet
---------------

- The clock tree, the post-tree hook (``flow/post_cts.tcl``), routing, the
  V6 and V7 cut pitches and the M8 resistance values have not run.
- ``signoff --early`` still fails ``sdc`` for ports that no
  ``[[timing.port]]`` names in func mode (scan ports, clocks, resets and
  ``scan_en``). With two entries added to the project's configuration (scan
  ports at 50% with driver and load, and the other ports with the driver) the
  same run gave SIGNOFF PARTIAL with all five early checks passing.
- Global routing ran only as an estimate, on the placed database before the
  tree (M2 to M7, adjustment 0.25): no overflow after the extra iterations,
  22.8% of resources used (M6 30.5%, M7 5.7%).
- Hold is not repaired before the tree; SRAM write-data inputs miss by up to
  7.5 ps at FF with ideal clocks.
