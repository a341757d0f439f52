Placement after the R4 fix (P3)
===============================

Commit 147e6b3, 12 ways, the bank-pure SRAM row, timed as P1 and P2. The
floorplan check passed all 23 items, and SLVT cells were 228 of 67,075
(0.3%).

The R4 paths were gone, but the new bypass word registers missed by up to
177 ps (TNS -35.6 ns, all 40 worst endpoints on ``g_macro[1].word``)::

  u_waycheck.error_log_set[7]/QN        94    (the R5 set, pushed)
  _074641_/Y (OR4x1)                    381   push set against each entry
  _077917_/Y (NAND3x2)                  612   superseded by this push
  place18199/Y (BUFx3)                  826   fanout to 128 bits
  _079617_/Y (AND4x1)                   1007  16-way select
  u_update_queue.g_macro[1].word[0]/D   1063  slack -177

Two compares sat in front of the select: the pushed set against every entry
(to supersede it at this edge) and every entry against the set in R2. The
fix (commit a6742c3) compares every entry with the operation in R1, a cycle
ahead, registers the match, and lets a word pushed for the same set override
the entries at the last mux, which is equivalent because the push
supersedes them at that edge.

With those endpoints set aside, the next worst were R5 decision paths: the
probe table's stale flag at -65 ps and the victim pointer at -47 ps, both
behind the 24-bit tag compare of every way. The flow had no setup repair
before the tree, so the placement stage now runs ``repair_timing`` on
placement parasitics before detailed placement.

In ``shift`` the worst was -158 ps, on ``scan_en`` into the ring node's flit
buffer, against the shift SDC's one-period bound on ``scan_en``.
