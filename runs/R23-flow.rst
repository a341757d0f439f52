Both revisions on the mended tree stage (R23)
=============================================

``make signoff`` from a clean clone of commit 4efc41c (the RTL of ee9c9f5,
the tree stage of ``runs/CK10-clock-split.rst``) with an empty build folder,
flow on 8 threads, started at 07:18. Three probes of the tree stage and a
local CI run shared the machine with it, so its times are not comparable
with R22's. The run was stopped during its first sign-off steps, and
``make signoff`` was run again in the same clone and build folder at
12:42. Make found the frozen revision final, ran its sign-off steps whole
and built the I/O ECO from its first stage.

Stage times
-----------

=====================  ========  =======================================
stage                  minutes   note
=====================  ========  =======================================
synthesis              3.7       netlist identical to R22's
floorplan              3.0
global placement       38.6      placement identical to R22's
                                 (``3_5_place_dp`` checksum 0dad0e07)
detailed placement     5.2
clock tree             42.2      the same tree as probe CK11
global routing         11.0      no overflow
its two repairs        79        the second's setup repair 3,901 s
                                 (R22: 5,551)
detailed routing       57.7      8 threads, peak 19.1 GB, 0 violations
fill, Vt swaps         10        19 Vt swaps after the router
=====================  ========  =======================================

The clock tree
--------------

The tree stage split 68 clock nets with 242 buffers and put 3,874 leaf
delay buffers; the hold repair after it found 3,574 endpoints and the
hold chains left none (``FLW-0944``, ``FLW-0939``, ``RSZ-0046``), as on
CK11, whose placement and settings were the same.

The repairs at global routing
-----------------------------

The first repair, on the global route's clock arrivals::

  before  slow  setup WNS   -205.7 ps  TNS  -35686.1 ps  failing endpoints 1344
  before  fast  hold  WNS    -32.2 ps  TNS    -888.2 ps  failing endpoints 109
  repaired slow  setup WNS     16.8 ps  TNS       0.0 ps  failing endpoints 0
  repaired fast  hold  WNS     20.0 ps  TNS       0.0 ps  failing endpoints 0

The second, on the global route itself, started at -147.2 ps setup and
-59.7 ps hold, and ended at +2.2 ps and -12.0 ps, with 804 delay cells in
the hold chains and 7 endpoints left negative (R22: -4.9 and -54.2 ps,
3,189 delay cells, 234 endpoints)::

  hold chains: 804 delay cells put, 7 endpoints still negative
  worst slack max 2.18
  worst slack min -12.00

``make check_clock`` on the global route after both repairs
(``5_1_grt.odb``), against CK11's global route before any repair:

=======================  ==============  ================  ================
figure                   CK11 (global    R23 (global       R22 (routed,
                         route)          route, repaired)  SO22)
=======================  ==============  ================  ================
clk skew at SS           93.4 ps         138.7 ps          221.7 ps
clk insertion at SS      667.8 ps        715.5 ps          754.3 ps
clk skew at FF           74.4 ps         122.1 ps          217.3 ps
clk insertion at FF      449.1 ps        497.2 ps          562.8 ps
SRAM input hold at FF    -6.5 ps         +8.6 ps           -13.9 ps
clock gates' nets        pass (46.1 um)  pass (46.1 um)    fails (152.5 um,
                                                           on 4_cts.odb)
=======================  ==============  ================  ================

The repairs moved no clock cell, but the first routes the whole design
again and the second reroutes the nets that changed, and on that route
some clock wires came out longer. The latest register is now in the update
queue (``u_update_queue.g_entry[13].tag_word[70]``, 715.5 ps at SS): on its
path the wire from ``clkbuf_3_3_0`` to the split buffer
``clk_split_8326549`` 24 um away took the buffer's stage from 56.1 ps on
CK11's route to 93.1 ps, with the net's capacitance from 31.8 to 40.7 fF.
Insertion at SS stays above release 1.0's 631.6 ps; skew at SS is below
its 149.4 ps.

Routing and the Vt-swap stage
-----------------------------

The router reached 0 violations in seven passes (R22: 23489 3112 2238 40
4 4 0)::

  23322 3325 2149 29 7 7 0

The Vt-swap stage read setup at SS -46.7 ps (TNS -699.0 ps) and hold
-19.7 ps on the extracted routed database (R22: -32.5 ps and -47.8 ps),
and took setup to +0.02 ps with 19 swaps, where the swapped nets are
estimated; it does not repair hold::

  Before the swaps, extracted:
  worst slack max -46.67
  worst slack min -19.73
  [INFO FLW-0973] Vt swaps: 19 cells
  After the swaps, swapped nets estimated:
  worst slack max 0.02

The routed clock tree
---------------------

The final stage wrote ``6_final.odb``, its SPEF and GDS at 11:36, 4 hours
18 minutes after the start, and ``make signoff`` went on to its sign-off
steps. ``make check_clock`` (commit 13a260b's, with the clock gates' nets)
on ``6_final.odb`` with ``6_final.spef``:

=======================  ===============  ==============  ==============
figure                   release 1.0      R22 (SO22)      R23
                         (R20/R21)
=======================  ===============  ==============  ==============
clk skew at SS           149.4 ps         221.7 ps        154.5 ps
clk insertion at SS      631.6 ps         754.3 ps        708.5 ps
clk skew at FF           130.1 ps         217.3 ps        129.8 ps
clk insertion at FF      451.1 ps         562.8 ps        490.9 ps
SRAM input hold at FF    -11.3 ps         -13.9 ps        -19.7 ps
clock gates' nets        -                fails           pass (46.1 um)
=======================  ===============  ==============  ==============

The SRAM input hold miss is at ``u_bank_1.g_tag[1].u_tag.u_macro/we_in``.
Against R22 every clock figure is better; against release 1.0 skew at FF
is level, and skew and insertion at SS, insertion at FF and the SRAM input
hold are worse. The check fails on skew and insertion at both corners and
on the SRAM input hold at FF.

The frozen revision's sign-off (SO23)
-------------------------------------

The ``signoff run signoff/sf_slice.toml -j 6 --record`` step of the
resumed ``make signoff`` ran from 12:42 to 13:51 beside the I/O ECO and
ended ``SIGNOFF FAIL``: 25 checks pass, slack fails, clocks and
electrical are open::

  SIGNOFF FAIL sf_slice (not signed off): 25 passed; failed: slack; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

- slack fails on its two pending rows for hold at SS, which have nothing
  under them: hold at SS is met (+6.6 ps). The other misses are open
  under their rows: hold at FF -19.7 ps on 82 of 24,448 endpoints (worst
  ``u_bank_1.tag_write_enable[1]`` to the write enable of
  ``u_bank_1.g_tag[1]``'s SRAM), hold at TT -11.6 ps on 2
  (``u_waycheck.r4_operation[24]`` to ``r5_tag_word[58]``), and the same
  endpoints in shift. Setup is met at every corner: +0.02 ps at SS,
  +203.2 ps at TT, +282.7 ps at FF; shift setup +491.4 ps at SS.
- clocks: clock-pin slew at TT over 60 ps on 38 of 11,245 pins, worst
  144.6 ps at ``u_update_queue.g_entry[14].tag_word[37]/CLK``; the port
  register skew items pass.
- electrical: slew over 320 ps on 121 pins at SS (worst 470.1 ps at
  ``u_waycheck.r3_west_data[116]/D``), 44 at TT (409.9 ps) and 52 at FF
  (382.0 ps); capacitance passes.
- equiv, lvs, drc, routing (0 violations, 0 opens), gatesim (24 runs),
  bench, coverage, power (121.5 mW at TT on the workload) and ir
  (VDD 0.92%, VSS 0.87%) pass among the 25.

======================  ===============  ===============  ==============
item                    release 1.0      R22 (SO22)       R23 (SO23)
======================  ===============  ===============  ==============
setup at SS             -52.1 ps         +0.7 ps          +0.02 ps
hold at FF              -11.3 ps on 14   -47.8 ps on 274  -19.7 ps on 82
hold at SS              met              -20.8 ps on 13   met
hold at TT              met              -11.7 ps on 18   -11.6 ps on 2
shift hold at FF        as func          -93.8 ps on 306  as func
clock-pin slew at TT    162.8 ps on 293  259.0 ps on 193  144.6 ps on 38
slew over 320 ps at SS  269 pins         97 pins          121 pins
======================  ===============  ===============  ==============

Release 1.0's setup figure is SO21's before the Vt-swap stage existed.

Where the misses stand, read on the routed database with its SPEF
(``openroad`` sessions of one corner each, outside the flow):

- Hold: ``find_timing_paths -path_delay min -slack_max 5`` finds 239
  endpoints below 5 ps at FF, and ``-slack_max 5e-12`` finds 82, the same
  as ``-slack_max 0``. ``flow/hold_chains.tcl`` gave its margins in that
  second form, so the chains after the tree and at global routing took
  only endpoints already negative (mended in commit a88e3a0). The worst
  R4-to-R5 path is short through ``r4_operation[24]``'s branch into
  ``_064555_/A1``, and the R5 register is clocked 107 ps after the R4
  one; the long path into the same register comes through the gate's
  other input.
- Slew: the worst nets at TT are horizontal wires of 128 to 150 um with
  one or two loads (R3's west data words among them), each driven by a
  BUFx2 or BUFx3 that the placement repair put.
- Clock-pin slew: the 38 pins lie on five leaf nets; the worst is a leaf
  of 12 registers over 41.1 x 36.7 um behind a BUFx24, below the split's
  60 um.

``make check_clock_gate_case`` (commit 13a260b's target, which this
clone's Makefile predates) on the routed database moved
``u_bank_0.u_write_gate.gate_cell_clone1`` 100 um east, and the check
failed there as it must (99.1 um on ``clk_split_net_7826543``).

The I/O ECO (E28)
-----------------

The resumed ``make signoff`` built the I/O ECO on R23's routed database
from 12:42 (``make eco_io``, 8 threads, beside SO23):

- Repair scope: 652 cells and 542 nets, with 113 nets kept out of it for a
  load outside (``FLW-0952``, ``FLW-0960``). Round 1 added 151 cells and
  resized 32, round 2 resized 36; 15 resized cells that the legalization
  moved took their frozen size and place back (``FLW-0959``).
- ``FLW-0954``: 184 cells added or changed, 1 of them moved, of 86,969
  frozen cells besides fill (0.21%). The moved cell is ``input610``: the
  second legalization of round 2, after ``input609`` was reverted, moved
  it by 0.162 um, and the script read no placement after that run. The
  ECO went on; SO23eco's ``frozen`` check fails on it (below). Commit
  cc37a27 mends the script.
- Every signal net but the 5,758 clock nets lost its wire (73,807) and was
  routed again: 0 violations after seven passes in 58.1 minutes, peak
  22.1 GB (``26486 2086 969 19 2 2 0``).
- The Vt-swap stage read setup at SS -61.1 ps and hold -17.2 ps on the
  extracted route, and swapped 42 cells (one upsize of the resizer's Vt
  move made a same-size swap, ``FLW-0971``); its estimate after the swaps
  was -4.2 ps.

The ECO's sign-off (SO23eco)
----------------------------

``signoff run signoff/sf_slice_eco.toml -j 6 --record``, from 14:23 to
15:38::

  SIGNOFF FAIL sf_slice_eco (not signed off): 25 passed; failed: frozen, slack; open: clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record

- frozen fails on placement: ``input610`` moved (above). Ports, clock
  tree, logic, outline, pin order and pins pass, with the 75 probe pins
  as the listed exception.
- slack fails on its two pending rows for hold at SS, which have nothing
  under them (hold at SS is met). Setup at SS misses by 4.2 ps on 1 of
  24,452 endpoints, ``u_waycheck.r3_west_data[6]`` to
  ``r4_tag_word[11]``: the launching R3 register (SDFHx1, which the
  Vt-swap stage leaves alone) drives 22.5 fF on its rerouted net with
  358.8 ps of slew. Hold misses at FF by 17.2 ps on 104 endpoints (worst
  ``r4_operation[24]`` to ``r5_tag_word[58]``) and at TT by 9.4 ps on 2,
  the same in shift.
- clocks: clock-pin slew at TT over 60 ps on 39 pins, worst 137.4 ps at
  the frozen revision's worst pin; port register skew passes.
- electrical: slew over 320 ps on 158 pins at SS (worst 460.2 ps at
  ``u_waycheck.r3_east_data[109]/D``), 51 at TT and 40 at FF.
- equiv against the frozen final netlist, lvs, routing, gatesim (24
  runs), rtl, power and ir pass among the others.

======================  =====================  ===============  ====================
item                    release 1.0 (SO21eco)  E27 (SO22eco)    E28 (SO23eco)
======================  =====================  ===============  ====================
setup at SS             -150.2 ps on 234       -30.8 ps on 2    -4.2 ps on 1
hold at FF              -12.0 ps on 29         -48.0 ps on 298  -17.2 ps on 104
hold at SS              met                    -17.9 ps on 8    met
hold at TT              met                    -11.2 ps on 13   -9.4 ps on 2
clock-pin slew at TT    165.6 ps on 292        231.7 ps on 200  137.4 ps on 39
slew over 320 ps at SS  286 pins               166 pins         158 pins
frozen                  passes                 passes           fails (1 moved cell)
======================  =====================  ===============  ====================

``make eco_checks`` passed: 152 frozen instances added or moved (0.17%),
the probe pins in the east fifth, 4.41% SLVT, each with its failing case.
``make eco_ports`` on E28 afterwards (from a checkout of commit
26d6bd9, whose port scripts are 4efc41c's): lookup in +63.9 ps, out
+201.7 ps, probe in +26.0 ps, probe out +22.0 ps at SS, FF hold at least
+28.9 ps.

The own checks of the frozen revision (``make own_checks``, same run)
passed but for ``make check_clock``: floorplan 23 of 23, scan flush 16 of
16 chains in 869 shifts, four-state reset 20 of 20, SLVT share 4.30%,
each with its failing case; ``check_clock`` fails on skew and insertion at
both corners and on SRAM input hold at FF, as above. Both revisions'
hand-off views were written.

