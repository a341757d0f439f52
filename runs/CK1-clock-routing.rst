Clock tree against its routing (CK1, CK3)
=========================================

R12's extraction read 234 ps of clk skew and 742 ps of insertion at SS,
where the tree stage had estimated 51 and 568 ps on the same tree. We
dumped the clock arrival at every pin of every clock net of R12's final
database twice, once with its SPEF and once with the tree stage's placement
estimate (``set_wire_rc -clock -layer M5``), and compared them stage by
stage.

Where the skew comes from
-------------------------

The register tree held up. Its 3,342 registers spread over 48 ps in the
extraction, as in the estimate. The 7,710 registers behind the clock gate
clones did not:

==============================  =================  =================
registers                        SPEF (ps)          estimate (ps)
==============================  =================  =================
register tree, 3,342             524 to 572         517 to 568
behind clock gates, 7,710        508 to 742         518 to 564
clock gate clone inputs, 276     361 to 595         369 to 438
==============================  =================  =================

The gate tree is the tree that the builder puts over the 276 clone clock
pins, which it treats as macro sinks. With clusters of up to eight gates
within 40 um it had 38 sinks and stopped two levels below the trunk's end,
so each of its four lowest nets drove about ten BUFx24 inputs spread over
100 by 40 um:

==============================  =====  ===========  ==============================
net                              pins   routed (um)  wire delay, SPEF / estimate
==============================  =====  ===========  ==============================
``clknet_2_0_0_clk_trunk_net_3``  12     299          up to 84 / 37 ps
``clknet_2_1_0_clk_trunk_net_3``  12     293          up to 126 / 38 ps
``clknet_2_2_0_clk_trunk_net_3``  10     319
``clknet_2_3_0_clk_trunk_net_3``  9      188
``clknet_leaf_5_clk_trunk_net_3``  9      270          up to 83 / 8 ps
==============================  =====  ===========  ==============================

Two of the cluster nets, ``clknet_leaf_5`` and ``clknet_leaf_23``, run 270
um for about 110 um of half-perimeter. Their routes leave the gap at y = 75
um, go down to y = 23 um in the south band and come back. Over all 3,255
clock nets the routes are 61.9 mm against 45.0 mm of half-perimeter, and
only six nets are longer than 1.8 times theirs plus 20 um. So the spread
comes from a few long, heavily loaded nets of the gate tree, whose routed
delay is two to ten times the estimate. Wires of the register tree's
leaves run mostly on M2 to M4, because the global router applies the clock
layer range only to clock nets that reach no register, but they are short
and did not move the skew.

The global routes predict the extraction well. ``make check_clock`` on
R12's global-routing database read 217.0 ps of skew and 724.0 ps of
insertion, against 234.0 and 742.1 ps from the SPEF.

Probes
------

Both probes rebuilt the tree from R11's placement with only the gate
clustering changed, stopped before the tree stage's timing repair, and
routed globally without repair (4 threads each).

=====  ===============  ======================  ===========  ==========
probe  gate clusters    gate tree               skew (GRT)   insertion
=====  ===============  ======================  ===========  ==========
R12    8 within 40 um   38 sinks, depth 3 to 4  217.0 ps     724.0 ps
CK1    2 within 20 um   144 sinks, depth 5 to 6 137.4 ps     646.0 ps
CK3    4 within 20 um                           107.3 ps     636.8 ps
CK2    1 within 10 um   none built                           stopped
=====  ===============  ======================  ===========  ==========

With clusters of one the builder found no sink at all (``Total number of
sinks after clustering: 0``), so CK2 was stopped. On CK1 the latest
registers are still behind the gate tree (``u_bank_0.tag_word[12]``: 646 ps
at global routing, 567 ps estimated), but its worst net now takes 34 ps
more than its estimate, where R12's took 88 ps more.

What follows
------------

The flow takes clusters of four within 20 um (run R13).

Since the tree stage cannot see the routed wire, we also tried to balance
the leaves once more after global routing, on its parasitics, which were
within 17 ps of the extraction. On CK1's global route the first attempt
stopped with a floating-point exception in the placer
(``dpl::Opendp::pointOffMacro`` under ``insert_buffer``), since nothing had
placed a cell in that session. With a legalization first, the first round
(884 leaf nets before 629.9 ps) was still inserting buffers after 25
minutes, with incremental global routing active, and was stopped. R13 runs
without it, and the routed-database ECO takes the routed clock instead
(``flow/eco.tcl``).

The same DRC run on R12 (``signoff run --only drc``, 152 sampled windows,
42 minutes on 4 cores) found one rule that stock blocks do not break,
M7.W.3, twice, on a double-width M7 wire of the clock trunk
(``clk_trunk_net_3`` at x 229.0 um, y 59.5 to 59.8 um). The deck bars any
M6 or M7 width that is an even multiple of the minimum, so the trunk's rule
now keeps the default width on M6 and M7 as it already did on M5. The
other 113,934 markers lie in 16 rules that stock blocks break too.
