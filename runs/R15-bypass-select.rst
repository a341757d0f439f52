Registered bypass selects (R15)
===============================

SO13 found the worst setup path of R13 inside the update queue, from
``entry_valid[15]`` through the entry-flag logic of the tag bypass select
into ``g_macro[2].word[4]``: 1,083 ps of data and -238.2 ps at SS. Of the
1,083 ps, about 600 ps ran from the entry flags to the select's fan-out
buffers (an AND3x1 drove 21.8 fF at 344 ps of slew), and 480 ps through
the buffers and the 16:1 AND-OR select::

  0.6910 v u_update_queue.entry_valid[15]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_R)
  0.9747 ^ _069016_/Y (AND3x1_ASAP7_75t_R)      2   21.7860  0.3443
  1.1699 v _069018_/Y (OR3x4_ASAP7_75t_R)       6   23.5834  0.0988
  1.3852 v place19579/Y (BUFx2_ASAP7_75t_L)     9   15.7850  0.0830
  1.6514 ^ u_update_queue.g_macro[2].word[4]$_DFF_P_/D
  -0.2382 slack (VIOLATED)

Every term of that select is a register, so the select can be worked out
a cycle earlier from the queue's next state and held in a flop, like the
drain choice before it (commit 7d929d2). The queue now holds one select
flop per entry for the presence word and one per entry and tag macro, 80
in all. An assertion compares them with the selects of the current state
in every cycle of the bench, and it fires when the superseded term is left
out of the next-state select. Bench (16 runs), coverage and mutants pass.
Synthesis also runs with ``-nofsm`` from this run on, so that the walker's
phase register keeps its encoding and name.

R15 ran the whole flow from synthesis under its own results folder. The
synthesized area grew by 166 um2 (31,057 against 30,891 um2 with the
SRAMs), and starting utilization is 46.1%. The new placement gave a
different tree: the leaf balance found its latest leaf at 526.8 ps on the
placement estimate (R14: 585.3 ps) and put 351 delay buffers (R14:
2,061), and hold repair took 13 minutes (R14: 53). Global routing ended
without overflow, with 118 gcells over after five rounds, as R14.

Endpoint classes at SS with global-routing parasitics, from the same
script on both databases (failing endpoints and worst slack in ps):

============================  ============  ============
class                         R14           R15
============================  ============  ============
bypass tag words              370, -128.7   36, -27.2
bypass presence word          18, -34.3     4, -66.3
queue entries                 388, -97.3    723, -55.2
queue, other registers        20, -22.9     8, -25.7
R3                            56, -74.8     29, -90.1
R4 (decode)                   270, -188.5   307, -255.6
R5 and the R6 push            281, -80.5    189, -39.4
way-check, other registers    54, -34.7     45, -38.9
bank write registers          8, -10.7      76, -130.8
bank, other registers         11, -45.4     17, -40.5
walker                        152, -83.8    71, -56.9
probe egress data             0             31, -135.6
other                         3, -17.4      5, -40.3
all                           1,631         1,541
TNS                           -60.8 ns      -54.8 ns
worst hold                    -19.0 ps      -47.2 ps
clk skew (check_clock)        113.9 ps      174.7 ps
clk insertion                 659.6 ps      663.9 ps
============================  ============  ============

The change did what it was for: the bypass tag words went from 370
failing endpoints to 36. But the run as a whole is not better, because its
clock came out worse at global routing. The estimate that the tree stage
balanced on put every leaf within 50 ps of the latest, and the global routes spread them
over 175 ps. Two leaf nets of bank 3's write gate clone 4 arrive at 651 to
664 ps against 508 to 531 ps on the estimate. Their 27 registers stand in
the gap at x 307 to 339 um while the clone sits at x 361 um, fed from a tree
buffer whose stage took 83.5 ps. The next latest leaves arrive at about 610 ps, and
most at 500 to 560 ps. The worst path, R3 to R4 at -255.6 ps, starts at
an R3 data flop (SDFHx1) whose clock pin sees 91 ps of slew and whose
output drives 20.5 fF at 330 ps of slew.
