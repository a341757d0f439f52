Planned scan-enable tree (ST1)
==============================

The scan stitch used to buffer ``scan_en`` level by level, clustering the
SE pins and then the buffers of the level below, with no notion of where
the pin is. On R6 that tree took 888 ps at SS from the west pin to the
farthest clock gate, and with ``scan_en`` bounded to one ``clk`` period as
an asynchronous input it missed by 56 ps on 46 gates (SO6b). ``scan_en`` is
now a clocked input in shift with half the 10 ns period, so the bound is
gone, but 888 ps for some 10,900 loads was still slow, and its last levels
ran long nets with up to 277 ps of slew at the SE pins.

The stitch now builds a planned tree (commit a3749b4). Leaves are ``BUFx4f`` on at most 24 SE loads within 20 um, and
branches ``BUFx12f`` on at most 24 leaves within 60 um, both found by
halving groups along their longer side. A ``BUFx16f`` trunk runs east from
the ``scan_en`` pin 6 um below the SRAM row, with repeaters at most 100 um
apart and one ``BUFx12f`` tap per segment for the branches beside it. The
cells are named ``scan_en_tree_{trunk,tap,branch,leaf}_N``, and the stitch
reports the tree with info line FLW 940.

Both trees were built on the same CI global placement of commit 8edb9fc
(the input of the stitch saved and read twice), and timed with the SS
libraries, the shift SDC and placement parasitics, with ideal clocks.

==================================  ================  ================
                                    old tree          planned tree
==================================  ================  ================
SE insertion min / mean / max (ps)  504 / 671 / 803   203 / 513 / 644
worst slew at an SE pin (ps)        277               130
worst slew on a tree net (ps)       278               238 (a tap)
repeaters, area                     523, 62.8 um2     634, 81.5 um2
buffers added by repair_design      9                 0
``scan_en`` setup slack (ps)        4,089.9           4,241.7
``scan_en`` hold slack (ps)         405.2             163.1
==================================  ================  ================

The hold slack falls because the nearest SE pins are now reached sooner.
The stitch's check that every SE pin is driven (FLW-913) was seen to fail
once, on an SE pin moved by hand to an undriven net.

Not yet measured: the tree after the clock tree (propagated clocks), at FF,
and with routed parasitics. Those figures come from the first routed
database with this tree (R11).
