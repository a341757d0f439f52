Frozen revision on the mended RTL (R22)
=======================================

``make final`` from a clean clone of the RTL change (the RTL and flow of
commit ee9c9f5) with an empty build folder, flow on 8 threads, started at
17:18. The flow's scripts are release 1.0's plus the Vt-swap stage after
the router (``flow/vt_swap.tcl``, ``flow/vt_apply.tcl``), which runs here
for the first time in a whole flow. The bench was being written beside it
on the same machine, so the placement and router times are not comparable
with R21's.

Stage times
-----------

=====================  ========  =====================================
stage                  minutes   note
=====================  ========  =====================================
synthesis              3.5
floorplan              3.3
global placement       42.0      R21: 21.0
detailed placement     4.3
clock tree             39.7      hold repair 947 s (R20: 393)
global routing         10.4      no overflow
its two repairs        113       the second's setup repair 5,551 s
detailed routing       80.5      8 threads, peak 19.8 GB (R21: 28.8)
fill, Vt swaps         8.3       24 Vt swaps after the router
final and GDS          11.4
=====================  ========  =====================================

What changed against R21
------------------------

The hold repair after the tree found 3,288 endpoints under its 15 ps
margin and put 3,281 hold buffers (R21: 2,217 and 193)::

  [INFO RSZ-0046] Found 3288 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 3281 hold buffers.

A probe of ``4_cts.odb`` (placement estimates, SS) reads the worst hold
skew as 312.6 ps, from the SRAM ``u_bank_1.g_tag[1].u_tag.u_macro`` (clock
at 513.5 ps) to ``u_waycheck.r3_west_data[220]`` (763.5 ps), and the worst
setup path from R3 to R4 (``r3_west_data[214]`` to ``r4_tag_word[177]``) at
-99.8 ps. The R3 registers hang on their clock gate, and the gate's clock
pin sits on a leaf of the tree whose buffer takes 164.4 ps, then 107.7 ps
through the gate and 77 ps through the gate's own two levels::

  164.4  570.2 ^ clkbuf_leaf_69_clk_trunk_net_3/Y (BUFx24_ASAP7_75t_L)
  107.7  678.0 ^ u_waycheck.u_r3_gate.gate_cell/GCLK (ICGx5_ASAP7_75t_L)
   39.3  717.3 ^ clkbuf_0_u_waycheck.r3_clk/Y (BUFx24_ASAP7_75t_L)
   38.1  755.4 ^ clkbuf_2_1__f_u_waycheck.r3_clk/Y (BUFx24_ASAP7_75t_L)

So the whole R3 word is clocked about 250 ps after the SRAMs that feed
it, the SRAM-to-R3 paths need hold cells and R3-to-R4 loses the same
time in setup. R19 showed the same kind of fault on bank 0's write words.
The tree builder balances the gate's clock pin as a leaf and does not see
the subtree behind it; which placement change put the gate on a heavy leaf
was not read. A tap for the large gates on the trunk, as the SRAM branches
have, is the next fix to try, judged at the tree stage.

The second repair at global routing started at -221.7 ps setup and
-114.7 ps hold at SS/FF on the global route, took 5,551 s to reach
-4.9 ps (1,726 cells resized, 1,537 of them by Vt), and the hold chains
then put 3,189 delay cells and left 234 endpoints negative (worst
-54.2 ps), most of them scan inputs of R3 registers::

  worst slack max -4.89
  worst slack min -54.24
  hold chains: 3189 delay cells put, 234 endpoints still negative

The global route had no overflow.

The router reached 0 violations in seven passes (R21: 23329 3205 2124 41
1 1 0)::

  [INFO DRT-0199]   Number of violations = 23489.
  [INFO DRT-0199]   Number of violations = 3112.
  [INFO DRT-0199]   Number of violations = 2238.
  [INFO DRT-0199]   Number of violations = 40.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 0.

The Vt-swap stage read setup at SS -32.5 ps (TNS -471 ps) on the
extracted routed database and took it to +0.7 ps with 24 swaps, where the
swapped nets are estimated; FF hold was -47.8 ps before and after (the
stage does not repair hold)::

  Before the swaps, extracted:
  worst slack max -32.46
  worst slack min -47.81
  [INFO FLW-0973] Vt swaps: 24 cells
  After the swaps, swapped nets estimated:
  worst slack max 0.66

The flow ended at 22:36, 5 hours 18 minutes after it started.

The sign-off was started from a checkout of the later commit that adds
the tests and documents, on this build folder. Its first start ran the
I/O ECO's sub-make without the ``-o design.json`` given to the top make,
saw ``design.json`` (changed in its bench list only) newer than the
synthesis result, and began the floorplan again; it was stopped within a
minute, before the floorplan wrote a result, but the floorplan log of R22
was overwritten. The synthesis result's and ``design.json``'s dates were
set back and ``make signoff`` started again at 22:38.
