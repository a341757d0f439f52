Global routing of the changed design (R7, G12)
==============================================

R7 took C6's database (P10's placement of the changed RTL on the smaller
floorplan, with the trunk, the ICGx5 gates and the leaf balance of
``runs/C6-clock.rst``) into ``make grt`` on 8 threads, with the flow's
global-routing settings (M2 60% and M3 45% held back, ten rounds,
``-allow_congestion``). Pin access took 6 minutes. The first ten rounds
did not clear the overflow, and the router then dropped the non-default rule
of 22 clock root nets and started its rounds again::

  [INFO GRT-0102] Start extra iteration 9/10
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_trunk_net_3
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk_net_3
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_update_queue.g_entry\[14\].entry_clk_clone4
  ...
  [INFO GRT-0102] Start extra iteration 1/10

The five-round report of the first set named 1,227 gcells over; that of the
second, 558. The run was stopped after 35 minutes in its third set, before
any repair. R6's global route, on the frozen RTL and C5's tree, had 390
gcells over after five rounds and none after ten.

Probe G12 routed C6's database globally without repair, as G10 did P10's
placement (no tree): 1,419 gcells over after five rounds, against 126 for
the same placement before the tree. So the tree stage, not the placement,
brought the overflow. The nets named most often in the overflowing gcells:

=========================================================  ======
nets (numbers folded)                                      gcells
=========================================================  ======
repair and placement buffer nets (``netN``)                3,244
queue entry gate clones' clock roots (``clknet_N_...entry_clk_cloneN``)  655
bank tag write data, register to SRAMs                     612
unnamed logic (``_N_``)                                    586
bank 1's presence read data                                314
clock trunk nets                                           252
=========================================================  ======

By place, 436 of the 1,419 stand at x 175 to 200 um (bank 1's presence SRAM,
now facing the gap, and the gap's west edge) and 646 at y 60 to 80 um, the
SRAMs' read rows and the middle of the gap, where the trunk ends and the
queue's gate clones and their trees stand. Nearly all are horizontal.

C7 and G13: the flow's own tree on the same placement
-----------------------------------------------------

C7 built the tree of the frozen flow (commit 23bd4c8's ``flow/pre_cts.tcl``,
``flow/post_cts.tcl`` and ``flow/sram_clock.tcl``, BUFx12 only) on P10's
placement, 8 threads, about 20 minutes. Probe G13 routed it globally
without repair as G12 did C6:

==============================  =========  =========  =========
                                G10        G12        G13
==============================  =========  =========  =========
tree                            none       C6 trunk   C7 flow's
gcells over after five rounds   126        1,419      198
gcells over after ten rounds    31         (stopped)  33
total overflow at the end       1          (stopped)  0
==============================  =========  =========  =========

``make check_clock`` on C7 with placement parasitics: register skew
146.9 ps at SS and 98.8 ps at FF, insertion 575.7 and 368.3 ps, SRAM input
hold at FF +14.9 ps, SRAM input setup at SS +80.6 ps, R2 to R3 +84.6 ps.
The stage's setup repair ended at -275.6 ps on 1,364 endpoints, at the same
kind of path as C6's (``u_update_queue.g_entry[14].u_gate.gate_cell_clone9/ENA``),
so that miss comes from the placement and the gate clones' unrepaired enable
nets, not from the trunk. Hold repair put 2,616 buffers.

The trunk's tree is taken out of the flow again, since the routing of the
central gap is the first class of misses and the trunk's tree multiplied
its overflow by seven.

G14: the cause
--------------

C6's database holds 1,184 nets with a non-default rule: the three trunk
nets at double width and spacing, and 1,181 of the tool's own
``CTS_NDR_*`` rules (double spacing) on every level of the tree above the
leaves. C7's holds 567 of the latter. Probe G14 took C6's database, set no
rule on any net, and routed it globally as G12 did: 165 gcells over after
five rounds, against G12's 1,419, and 59 after ten. So the overflow came
from the rules, not from the trunk's cells or the balance buffers. The
tool's rules can be left out with ``clock_tree_synthesis -apply_ndr none``.

C8 and G15: the trunk's tree without the rules
----------------------------------------------

C8 built the trunk's tree on P10 as C6 did, with ``-apply_ndr none`` (6
threads, 38 minutes). Only the four trunk nets keep a rule. Its clock and
timing figures equal C6's with placement parasitics (skew 69.8 ps at SS,
insertion 548.4 ps, setup repair ending at -265.6 ps at the queue's gate
enables). Probe G15 routed it globally without repair: 58 gcells over after
five rounds, the fewest of any probe (G10 126, G13 198, G14 165). The trunk's
tree goes back into the flow with that argument.

R8: global routing of C7 and a detailed-routing probe
-----------------------------------------------------

R8 took C7's database through the flow's global-routing stage without its
repair (``make grt SKIP_INCREMENTAL_REPAIR=1``, 8 threads, 20 minutes,
3.8 GB), with the committed settings otherwise::

  [INFO GRT-0096] Final congestion report:
  Total          7085573       2158780           30.47%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1440256 um
  [INFO ANT-0002] Found 0 net violations.

==================================  =====  =====
                                    R6     R8
==================================  =====  =====
gcells over after five rounds       390    165
gcells over after ten rounds        0      16
total overflow at the end           0      0
==================================  =====  =====

R6's figures include its repair's buffers; R8 has none, so the two are not
the same measure. Of R8's 165 gcells after five rounds, 95 stand at
x 175 to 200 um (bank 1's presence SRAM, facing the gap) and 69 at x 325 to
375 um (bank 2's), 109 of them at y 100 to 120 um, the SRAMs' write rows.

The detailed router then ran on that database (``make route
FLOW_ROUTE_PASSES=2 FLOW_ROUTE_ANTENNA=0``, 8 threads). Its first pass took
84 minutes and 36.9 GB at its peak, as R6's did (86 minutes, 36.8 GB)::

  [INFO DRT-0199]   Number of violations = 28526.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    476      0    565      0    136      0     40      0
  EOL                  0   1164      0    174      0    311      0     57      0      7      0      7
  Metal Spacing      323    492      0   1301      0    919      0    411      0     79      0     16
  Recheck             17   3439      0   2373      0   1291      0    616      0    199      0     27
  Short                0   1130     43    360     24    878     76    379     43    359     19     13
  eolKeepOut           0   8028      0    646      0   1744      0    293      0     30      0     21

=========================================  ========  ========
router's first pass                        R6        R8
=========================================  ========  ========
violations                                 31,530    28,526
end-of-line keep-out, all layers           11,574    10,762
end-of-line keep-out on M2                 8,586     8,028
rechecks on M2                             4,379     3,439
shorts, all layers                         3,704     3,324
count at 30%, 60% and 80% of the pass      6,991,    6,564,
                                           13,156,   12,734,
                                           18,005    17,297
=========================================  ========  ========

Global routing's overflow fell by more than half from R6 to R8, but the
first detailed pass fell by 10% only, and its violations are the same kind:
end-of-line keep-out and rechecks on M2, where the cells' pins are reached.
So what holds the detailed route is the density of pins inside the gap, not
the wires that cross it. The second pass had started when the run was
stopped for the end of the session, so whether the count falls pass after
pass was not seen. The next steps are to thin the gap's cells where the
pins crowd (cell padding there, or a partial placement blockage at a lower
density than the global 0.45) and to judge it by this first pass's M2
figures.
