Late clock gates and slow clock nets (CK10 to CK12)
===================================================

R22's sign-off (SO22) missed hold at every corner, and its clock skew,
insertion and clock-pin slew were worse than release 1.0's
(``runs/R22-flow.rst``). CK9 had removed the gate tree's far leaves but
not the hold repair's count (``runs/CK7-gate-leaves.rst``). This record
reads R22's routed tree and the hold cells, and the tries of the tree
stage that led to commits f33e02c and 4efc41c. Every try ran ``make cts``
on a copy of R22's ``3_place.odb`` in a scratch clone, on 8 threads. The
probes' own scripts read the databases with the corner's Liberty views
alone; they are not in the repository.

What the hold repair's count is
-------------------------------

The hold cells after the tree, read from each ``4_cts.odb`` by the pin
that each cell drives:

=======  ==========  ==================  =====================
tree     HB4 cells   on scan inputs      on other pins
=======  ==========  ==================  =====================
R22      3,281       2,910               371
CK9      3,260       2,911               349
CK11     3,565       3,087               478
=======  ==========  ==================  =====================

Nine in ten sit on a scan input (``SI``): the shift path from one
flop's output to the next flop's scan input has no logic, so at the fast
corner and the flow's 15 ps margin every hop whose next flop is clocked
later than its own needs a delay cell. The chains are stitched by place
before the tree (``flow/scan_stitch.tcl``), so their hops cross leaves,
and the count follows the spread of the register arrivals, not a single
late gate. That is why CK9, which mended the far leaves, kept the count.
The cells meet those paths; the count is not a sign-off miss, and it was
not changed. A chain order that follows the tree's leaves would need a
stitch after the tree.

R22's routed tree
-----------------

Read with SO22's extracted parasitics (TT), the clock nets whose worst
sink has the most slew:

====================================  ===========================  ========
clock net                             sinks, pin box               slew
====================================  ===========================  ========
``clknet_3_1_0_clk_trunk_net_3``      11 buffers, 63 x 65 um       383.3 ps
``clknet_leaf_185_..._regs``          4 registers and 1 buffer,    259.0 ps
                                      123 x 47 um
``clknet_leaf_69_clk_trunk_net_3``    4 clock gates, 119 x 27 um   197.0 ps
``clknet_3_5_0_clk_trunk_net_3``      13 buffers and 2 gates,      175.8 ps
                                      81 x 54 um
``clknet_3_7_0_clk_trunk_net_3``      11 buffers, 97 x 45 um       168.3 ps
====================================  ===========================  ========

51 clock nets had a sink over 60 ps, 20 over 100 ps. The worst register
pin is sign-off's worst clock-pin slew (259.0 ps at
``u_update_queue.g_macro[0].word[70]``). The R3 gate's clock pin had
196.5 ps of slew and arrived at 478.4 ps at FF, against 329.8 ps on the
placement estimate of the same tree. The placement estimate of such nets
is about half the routed slew: CK9's tree estimated
``clknet_3_1_0`` at 171.6 ps at TT.

So the late gates have two causes. The original gates of cloned groups
stood where placement put them, and the tree builder joined them with
gates far away on one leaf (CK7 record). And the builder's nets above the
gates' leaves carry eight to fifteen buffers over 50 to 124 um, and one
register leaf spreads over 123 um; none of them is caught at the tree
stage, since their estimates look fast.

The changes
-----------

- ``flow/pre_cts.tcl`` places the original gate at its first group's
  centre, as the clones at theirs (CK9's change).
- ``flow/post_cts.tcl``, before the leaf balance, takes every clock net
  below the trunk with three or more sinks whose sinks spread over more
  than 60 um, or whose estimated slew at a sink is over 45 ps at the
  slow corner, cuts its sinks into groups no wider than 30 um, and puts a
  BUFx16f (LVT) at each group's centre (``sf_clock_split`` in
  ``flow/clock_trunk.tcl``). The SRAM branches, the trunk and nets of two
  sinks are left as they are.

=====  =================================  =============================
try    change                             at the tree stage
=====  =================================  =============================
CK10   the split on spread alone          21 nets, 93 buffers; latest
                                          leaf 588.3 ps before the
                                          balance; stopped, since it
                                          missed ``clknet_3_1_0`` (60 by
                                          54 um)
CK11   spread or slew (the flow since     68 nets, 242 buffers; latest
       4efc41c)                           leaf 612.7 ps (R22: 577.7,
                                          CK9: 575.1); 3,874 leaf delay
                                          buffers (CK9: 2,275); hold
                                          repair 3,574 endpoints, the
                                          hold chains 4 cells and none
                                          left
CK12   each group driven by a copy of     latest leaf 683.1 ps before
       the net's buffer on the same       the balance, since the copies
       input instead of a new buffer      load the nets above; stopped,
       level                              not in the flow
=====  =================================  =============================

CK11's tree at the tree stage (placement estimates, SS): registers from
563.1 to 615.1 ps (CK9's tree: 526.4 to 576.4 ps), worst register
clock-pin slew 61.9 ps (CK9: 89.9), worst clock gate clock-pin slew
31.3 ps (CK9: 95.3).

CK11 at global routing
----------------------

CK11's ``4_cts.odb`` was routed by the flow's global route alone (``do-grt``
of ORFS, 8 threads, 13.4 minutes, no overflow), without the two repairs
that follow it in the flow. ``make check_clock`` on that database, with the
global route's parasitics:

===============================  ===============  ==============  ===============
figure                           release 1.0      R22 (SO22)      CK11 (global
                                 (R21, routed)    (routed)        route)
===============================  ===============  ==============  ===============
clk skew at SS                   149.4 ps         221.7 ps        93.4 ps
clk insertion at SS              631.6 ps         754.3 ps        667.8 ps
clk skew at FF                   130.1 ps         217.3 ps        74.4 ps
clk insertion at FF              451.1 ps         562.8 ps        449.1 ps
SRAM input hold at FF            -11.3 ps         -13.9 ps        -6.5 ps
===============================  ===============  ==============  ===============

At TT on the global route, 31 clock nets have a sink over 60 ps and 7
over 100 ps. The worst is ``clknet_leaf_185`` at 182.5 ps: its five sinks
now have a buffer each, but those stand as far apart as the sinks did, so
the net's wire is as long.

Insertion at SS is 36 ps over release 1.0's figure. The latest register
on the global route, ``u_waycheck.r3_west_data[329]`` (667.8 ps), is
behind an R3 clone whose gate-tree net was split (53.6 ps through the
split buffer) and whose leaf got four delay buffers of the leaf balance
(84 ps), since the balance, on placement estimates, found it early. On the
global route the gated leaves come out 25 to 50 ps later than their
estimates and the others about 15 ps later, so the balance's own delay
on such a leaf sets the insertion. A balance on the global route's
parasitics was tried before and was too slow (CK1 record).

The clock gates' nets (own check)
---------------------------------

``make check_clock`` now also judges the net at each clock gate's clock
pin: at most 60 um across its pins. On R22's ``4_cts.odb`` it fails: 12 of
276 gates on nets over 60 um, worst 152.5 um (the four banks' write gates
on ``clknet_leaf_72``), the R3 gate on ``clknet_leaf_69`` (119.4 um) and
others on third-level nets of 81 and 103 um. On CK11's ``4_cts.odb`` it
passes, worst 46.1 um. ``make check_clock_gate_case`` moves one gate
100 um east on CK11's tree and fails at that gate, as it must.

Tries against the insertion (CK13 to CK15)
------------------------------------------

Three more tries on R22's placement, each from commit 13a260b with one
change in a scratch clone, on 4 threads beside R23, then ORFS's global
route alone and ``make check_clock`` on it:

=====  ===================================  ================================
try    change                               result
=====  ===================================  ================================
CK13   leaf balance to within 75 ps of the  global route: skew 131.3 ps and
       latest leaf instead of 50            insertion 679.5 ps at SS, 121.2
                                            and 475.5 ps at FF, SRAM input
                                            hold at FF -41.3 ps: worse than
                                            CK11
CK14   clock wires estimated on M3 from     global route: skew 134.2 ps and
       the split on (the leaves route on    insertion 723.9 ps at SS, 88.8
       M2 to M4)                            and 481.8 ps at FF; 5,675 leaf
                                            delay buffers: worse than CK11
CK15   groups of one sink left on their     latest leaf 599.6 ps before the
       net, unbuffered                      balance (CK11: 612.7), 181 split
                                            buffers; its tree stage had not
                                            ended when this was written
=====  ===================================  ================================

None is in the flow.

What stays open
---------------

- clk insertion at SS above release 1.0's figure on the global route;
  the routed figure comes from R23;
- clock nets over 60 ps of slew at TT remain, most of them gated leaves
  whose wires run on M2 to M4;
- the scan hops' hold cells (above).
