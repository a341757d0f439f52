Tree and global routing with the planned scan-enable tree (R11, R12)
====================================================================

R11 rebuilt commit a3749b4 from synthesis on 8 threads, with the planned
scan-enable tree (ST1), 15% of M6 held back and 30 global-routing rounds.
Global placement took 25.4 minutes (R10: 14.4), most of it in the
routability passes, which stopped at their minimum congestion of 1.045
with a target density of 0.470. The stitch built its tree as planned::

  [INFO FLW-0940] scan_en tree: 11215 SE loads, 586 leaves, 41 branches, 5 taps,
  5 trunk repeaters over 440 um at y 43.9 um

The tree stage took 45.9 minutes at 2.5 GB (R10: 17.4). Its setup repair
ended at -21.6 ps (R10: -28.1). Hold repair found 3,539 endpoints, ran for
20 minutes and stopped with RSZ-0064 at -31.4 ps on
``u_waycheck.r4_presence[18]/SI``. The delay chains then put 9 cells on 3
endpoints and left none negative. The database holds 74,428 cells.

Global routing took 14.9 minutes and ended without overflow after ten
rounds. 157 gcells were over after five rounds, against 7 for G18 on R10's
tree, so the margin that G18 showed did not carry over to this placement::

  M6              1354763        536458           39.60%             0 /  0 /  0
  M7              1194328         49576            4.15%             0 /  0 /  0
  Total          7251123       2048134           28.25%             0 /  0 /  0
  [INFO ANT-0002] Found 0 net violations.

Clock tree
----------

``make check_clock`` on the tree database (placement parasitics, clock
wires on M5):

=====================  =========  =========
                       SS         FF
=====================  =========  =========
clk register skew      51.4 ps    61.2 ps
clk insertion          568.3 ps   399.2 ps
ring_clk skew          28.1 ps    27.7 ps
SRAM input hold        60.1 ps    14.4 ps
SRAM input setup       101.2 ps   398.3 ps
SRAM output setup      96.4 ps    343.4 ps
=====================  =========  =========

Skew fails at FF by 1.2 ps and insertion at SS by 168 ps (C8: 69.8 and
58.7 ps of skew, 548.4 ps of insertion).

Timing at global routing, SS, func, with the global routes' parasitics in
a session of that corner alone: -186.9 ps worst setup, -61.1 ns TNS, and
-51.0 ps hold (at scan inputs of ``u_waycheck.r3_west_data``). The worst
path runs from ``u_waycheck.r3_west_data[33]`` to
``u_waycheck.r4_tag_word[36]``, and most of its miss is clock. The launch
clock arrives at 632 ps and the capture clock at 451 ps. On the launch
side, ``clkbuf_leaf_5`` takes 161 ps, because its input net
(``clknet_2_1_0_clk_trunk_net_3``) drives 11 leaf buffers spread over 120
by 50 um with 51 fF of wire, and the R3 gate clone below it takes 95 ps.
The tree stage, with placement parasitics, had read -21.6 ps. The tree
builder's upper levels were not designed for the routed wire, and this
was not pursued further in this run.

Scan enable after the tree
--------------------------

``scan_en`` in shift with propagated clocks and placement parasitics: setup
+3,736 ps at SS, hold +73.2 ps at SS and +18.8 ps at FF. But 448 SE pins
and 10 leaf outputs were over the 320 ps slew limit, up to 1,325 ps, in
both modes::

  u_bank_3.u_write_gate.gate_cell_clone9/SE  320.00 1324.74 -1004.74 (VIOLATED)
  u_bank_3.u_write_gate.gate_cell_clone7/SE  320.00 1314.55 -994.55 (VIOLATED)

The tree stage clones the clock gates after the stitch, and each clone took
its test enable from its gate's net, so a leaf built for 24 loads within
20 um drove clones up to 250 um away. func mode holds ``scan_en`` at 0, so
repair, which runs in func, never saw those nets. Commit 2967199 connects
each clone's test enable to the nearest leaf instead::

  [INFO FLW-0928] 236 clock gate clones added
  [INFO FLW-0942] clone test enables on their nearest scan_en leaf, farthest 22.6 um

On R11's placement, with ideal clocks, that clone's SE slew falls from
1,292 ps to 26 ps. R12 is the same flow from that commit, from R11's
placement, through the tree stage.

Detailed routing probe (D11)
----------------------------

D11 ran the flow's detailed router (stock 64 passes, antenna repair after
it left out) on R11's global route on 8 threads. For the first time on
this floorplan the violation count fell pass after pass, and the first
pass took 16 minutes at 18 GB, where R8's took 84 minutes at 36.9 GB (peak
20.3 GB over the run):

=====  ==========  =========
pass   violations  time
=====  ==========  =========
0      24,459      16.0 min
1      3,624       21.9 min
2      2,784       11.9 min
3      71          4.1 min
4      45          1.2 min
5      45          0.8 min
6      30          3.8 min
7-11   30          0.5 to 2.2 min each
12-19  24 to 26    0.5 to 1.9 min each
=====  ==========  =========

Pass 0 still left 7,812 end-of-line keep-out violations on M2, the class
that held R8, but the later passes cleared them. In the report of pass
15, every violation left was a Rect Only on M5 on three of the clock
trunk's nets (24, of which 12 on ``clk_trunk_net_3``)::

  violation type: Rect Only
    srcs: net:clk_trunk_net_1
    bbox = (93.1200, 47.0560) - (93.1440, 47.1040) on Layer M5

The trunk's rule doubles the width on M5 to M7, and a double-width M5 wire
meets its vias with a notch that M5's rectangle-only rule forbids. The
global-routing hook now gives the rule M5's default width and keeps its
double spacing (commit a6be466). D11 was stopped in pass 20 by
mistake, with its database unwritten, so its timing after routing was not
read.

Not run or not read: the SE slews of R12 after its tree, and timing at FF
at global routing.
