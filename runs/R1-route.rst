First routed slice (R1)
=======================

The flow ran from the placement of commit 6ca652d (P5) through the clock
tree, global and detailed routing, fill and GDS with the hooks of commit
9ec89d9 (``make final``), on 8 threads.

Clock tree and repair
---------------------

The tree step cloned the 40 clock gates into 262, built the LVT tree with the
SRAMs on the tool's own macro tree (57 delay buffers), read the SDC again and
repaired. Before repair the worst setup slack was -468 ps, at the bank write
gates' clones and the queue entry gates. Setup repair on the worst endpoint
took it to -42.0 ps (TNS -3.03 ns, 405 endpoints), mostly by 1,019
threshold swaps, and hold repair took the worst hold slack from -99 ps (the
ingress port registers and SRAM write data) to +8.1 ps in the flow's view,
with both corners loaded. The project's clock check on that database
(``make check_clock``, SS, placement parasitics) read:

=========  =========  ==========================  ===========
clock      registers  insertion min, mean, max    skew
=========  =========  ==========================  ===========
clk        10,496     510, 582, 648 ps            138 ps
ring_clk   131        200, 209, 245 ps            45 ps
=========  =========  ==========================  ===========

The SRAM leads over their driving registers ranged from -39.4 to +47.5 ps,
and 12 of the 16 lay outside the 25 to 55 ps window. Skew, insertion and
leads fail the check's limits (60 ps, 400 ps, 25 to 55 ps).

Global routing
--------------

With the stock 30 rounds the first global route was still rerouting after
12 rounds and 25 minutes. A separate global route of the same database
(layer adjustment 0.25, five rounds, congestion allowed) left 170
overflows, at most two a gcell, on M4 (103), M6 (61) and M5 (6). They lie in
the channels beside the central gap, 100 to 140 um up, where the bank buses
turn into the SRAM pins (gcells by 20 um square)::

  overflowing gcells   x (um)   y (um)
  35                   140      100
  33                   380      100
  32                   180      100
  20                   400      100
  17                   120      100

In the flow's run (``GLOBAL_ROUTE_ARGS`` with ten rounds and congestion
allowed) the report after five rounds held 188 such gcells, 134 of them at
x 340 to 360 and y 100 to 140 (the mouth of bank 2's first channel), and the
one after ten rounds held 29. The final global route had no overflow on any
layer:

=====  ===========  ========  ======
layer  resources    demand    usage
=====  ===========  ========  ======
M2     1,393,014    393,118   28.2%
M3     1,803,905    476,260   26.4%
M4     1,391,903    373,384   26.8%
M5     1,574,780    217,357   13.8%
M6     1,224,498    410,111   33.5%
M7     1,232,152    33,333    2.7%
=====  ===========  ========  ======

Repair after global routing then started from -179 ps over 1,112 endpoints
(worst at ``u_waycheck.r3_set_data[118]``, the bank read into R3). Working
on the worst endpoint for 44 minutes, mostly by threshold swaps, it ended at
-26.1 ps (TNS -3.17 ns, 174 endpoints, worst at an update queue word
register), with global routing parasitics::

      Iter | Resized | Inserted |    WNS   |   StTNS    | Endpts
         0 |       0 |        0 | -179.277 |   -22457.6 |   1112
       180 |     176 |        3 |  -47.668 |   -15415.7 |   1112
     final |    1163 |        3 |  -26.109 |    -3172.0 |    174

Hold repair and detailed routing came after; neither had finished when this
record was written, so no routed database exists from this pass.

Sign-off checks on the clock tree's database (L1)
--------------------------------------------------

Three ``signoff`` runs read the committed configuration with ``files.odb``
pointed at ``4_cts.odb`` (and ``files.gds`` left out), after the net renaming
that ``flow/pre_final_report.tcl`` now makes. The first such run stopped in
Yosys: the scan enable tree names each buffer after the net that it drives,
and a Verilog netlist cannot hold both (503 nets)::

  ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with the same
  name was already created

After the renaming:

===========  ======  ===========================================================
check        result  figures and findings
===========  ======  ===========================================================
size         pass    62,857 synthesized cells
equiv        pass    6 of 6 items, compared with ``scan_en`` at 0
gatesim      pass    24 of 24 items
structure    pass    after listing ``lookup_req_data[1:0]`` (slice bits) as unread
crossings    pass    8 of 8; the reset entry needed both modes (8 crossings
                     were unlisted in ``shift``)
placement    pass    46.3% utilization, 70,783 placed cells, 10,642 um2
macros       pass    7 of 7
grid         fail    9,940 supply pins of tree and repair cells on no net
rtl          fail    107 of 10,622 registers differ, 91 unmatched
timing       error   "extraction found no routed net", as expected before routing
===========  ======  ===========================================================

The ``rtl`` failure is all 16 bits of ``u_registers.counters[1]``. Synthesis
flattened the seven 16-bit counters into registers named
``counters[0][0]`` to ``counters[0][63]`` and ``counters[1][0]`` to
``counters[1][47]``, so the netlist's ``counters[1][0]`` to
``counters[1][15]`` hold bits of another counter than the RTL's registers of
those names, and 16 bits on each side have no partner. ``gatesim`` passes on
the same netlist. Most of the 91 unmatched registers are the walker's and
the ring node's, which synthesis merged or recoded. A packed counter array,
or synthesis that keeps register names (``splitnets`` and renaming before
``dfflibmap``), is the next step; neither was tried. The grid failure
was fixed in the flow by ``global_connect`` after the tree and before the
final report; it has not been checked again.

Global and detailed routing again (R2)
--------------------------------------

The first pass's routing was started again from the same clock tree's
database with commit c1acb78's hooks, in a build folder of its own, while
the frozen RTL went through the flow beside it (R3). Global routing again
had no overflow, and repair with its parasitics again took setup from
-179.3 to -26.1 ps (TNS -3.17 ns, 174 endpoints) in 35 minutes. Hold repair
visited all 1,765 failing endpoints in 64 minutes and took hold TNS from
-23.9 to -1.01 ns, but its worst endpoint, ``u_bank_1.presence_word[114]/SI``,
stayed at -72.6 ps from the 40th endpoint to the end; its limits on
iterations and passes (800) did not end it. The R1 record's reading, that
the repair had stalled on that endpoint, was wrong: it was working through
the endpoints within the 15 ps margin, which the TNS figure leaves out.

Detailed routing then ran 35 minutes after pin access, to 60% of its first
pass with 20,711 violations open and 29 GB of memory, and was stopped so
that R3's route, then at 10% with 10 GB, could finish: the two would have
needed more than the machine's 47 GB. No routed database came from R2.
