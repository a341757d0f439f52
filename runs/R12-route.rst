First complete detailed route (R12)
===================================

R12 is the flow of commit a6be466 on 8 threads: R11's placement (the same
synthesis, floorplan, stitch and placement scripts), the tree stage again
with each clock gate clone's test enable on its nearest scan-enable leaf
(commit 2967199), global routing with the trunk's rule at M5's default
width, and the stock detailed router with its 64 passes and antenna repair.

The tree stage took 53.5 minutes and read as R11's (setup -21.6 ps after
its repair, hold left to the delay chains)::

  [INFO FLW-0942] clone test enables on their nearest scan_en leaf, farthest 22.6 um

Global routing took 15.1 minutes and ended without overflow after nine
rounds, with 126 gcells over after five (R11: 157).

The detailed router ended without a violation after seven passes, in 49.4
minutes at 18.8 GB, and found no antenna violation::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 06:01:53, elapsed time = 00:49:24, memory = 16010.01 (MB), peak = 18778.29 (MB)
  [INFO ANT-0002] Found 0 net violations.
  [INFO ANT-0001] Found 0 pin violations.

=====  ==========  =========  ==========  ==========
pass   R12         time       D11         R8
=====  ==========  =========  ==========  ==========
0      24,548      16.3 min   24,459      28,526
1      3,615       20.0 min   3,624       not run
2      2,501       9.5 min    2,784
3      37          2.9 min    71
4      5           0.1 min    45
5      5           0.0 min    45
6      0           0.7 min    30
=====  ==========  =========  ==========  ==========

D11, on R11's global route with the double-width M5 rule, held 24 Rect
Only violations on the trunk's nets from pass 12 on; R12 has none.

The final stage took 12 minutes. The layout picture is
``doc/images/final.png`` (``make route_image``).

Whole sign-off run (SO12)
-------------------------

``signoff run signoff/sf_slice.toml -j 6`` on R12's final database, with
the project's own checks (``make own_checks``) beside it. Failing or open
items, with the tool's lines:

=====================  ====================================================
check                  result
=====================  ====================================================
slack                  setup at func SS -269.4 ps on 1,597 of 24,322
                       endpoints (TNS -90.3 ns), hold at FF -141.9 ps on
                       801 (func) and 857 (shift) endpoints
electrical             slew over 320 ps on 171 pins at SS, 48 at TT and 37
                       at FF, worst 487 ps at ``u_bank_1.tag_word[65]/D``
clocks                 clock-pin slew at TT over 60 ps on 80 of 11,183
                       pins, worst 144.9 ps; the port register skew items
                       pass
lvs                    passes on every item but the stale pending row,
                       which is now removed
=====================  ====================================================

::

  fail setup/func/SS: -0.26939 ns (at least 0), u_waycheck.r3_west_data[49]$_DFF_P_/QN
    to u_waycheck.r4_tag_word[45]$_DFF_P_/D; 1597 of 24322 endpoints miss, by 90.31 ns in all
  fail hold/func/FF: -0.14193 ns (at least 0), u_update_queue.g_macro[0].word[102]$_DFF_P_/QN
    to u_waycheck.r3_west_data[227]$_DFF_P_/SI; 801 of 24320 endpoints miss, by 23.4 ns in all

lock, size, structure, placement, design, grid, crossings, equiv, bench,
macros, parasitics, corners, coverage, power, exceptions, constrained, sdc,
ir and gatesim (24 items, the final netlist included) pass. The static
drop is 2.14% on VDD and 1.79% on VSS at 120 mW (SO6: 0.94% and 0.79% at
116.8 mW).

Not reached when the session's runs were stopped: drc (35 of its 152
sampled windows done, with markers in every one, 40,739 in 24 rules, most
of them V7.M8.AUX.2, V5.M6.AUX.2, V4.M5.AUX.2, V6.M7.AUX.2 and M4.S.5),
mutants, rtl, goals, faults, levels and record. Whether the drc
check counts those rules against a stock block's classes was not read.

``make check_clock`` with the final SPEF:

=====================  =========  =========
                       SS         FF
=====================  =========  =========
clk register skew      234.0 ps   222.0 ps
clk insertion          742.1 ps   551.7 ps
SRAM input hold        33.8 ps    -16.5 ps
SRAM output setup      -54.8 ps   209.7 ps
=====================  =========  =========

The tree stage had estimated 51.4 ps of skew and 568.3 ps of insertion for
the same tree (R11). The clock nets that end at register, clock gate and
SRAM clock pins carry 46.4 mm of wire, 37.6 mm of it on M2 to M4, although
the tree stage asks for M5 to M7 for clock nets; the nets above them carry
15.2 mm, mostly on M5 and M6. Why the router took the lower layers for
them was not read. With the skew, the R3 registers in the gap launch late
into R4 (setup) and catch their scan inputs late (hold). No repair has run
after the tree stage: global routing runs without the flow's repair, and
the routed-database ECO (``FLOW_ECO=1``) was not run on R12.

A setup step for the ECO was tried on R12's tree database with placement
estimates (E12): the resizer made 41 moves in 10 minutes over all 413
failing endpoints, and about 20 in 5 minutes on the worst endpoint alone,
with incremental global routing active. It was not committed.

Own checks on the final database: ``check_floorplan`` passes (23 items),
``scan_flush`` passes on 16 chains after commit cf0a028 gave each clock
gate master a model, ``reset_xcheck`` passes (20 items), ``check_vt``
passes with 3.26% SLVT, and ``check_clock`` fails as above. The ``_case``
targets of the first four failed as they must; ``make own_checks`` stopped
at the failing ``check_clock``, so its case did not run.
