First placements at 943 ps (P1, P2)
===================================

Both runs used the flow through detailed placement with scan swapped in and
chains stitched, timed in OpenROAD at SS with placement parasitics, 5% OCV,
10% on the SRAM and 28 ps uncertainty, ideal clocks.

P1, 16 ways, first RTL
----------------------

Global placement ended with a worst slack of -21 ps (TNS -395 ps), on the
path from the R5 register through the probe-table allocation to the table's
set field::

  u_waycheck.r4_same_set_r5/CLK ... u_walker.table_set[63]/D   -21.38 (VIOLATED)

P2, 12 ways, commit 32fecff
---------------------------

Detailed placement, core 528 x 132 um, 61,936 cells. Two causes:

* ``scan_out[15]`` at -229 ps. The last flop of chain 15 sat in bank 3 at
  the east end and drove the west-edge pin through 85 fF with no buffer
  (slew 1,586 ps), against the functional SDC's 50% output delay. The scan
  ports carry nothing in ``func``, so the functional SDC now gives them a
  nominal 10%, and the shift mode's 50% of 10 ns binds.
* R4 at -167 ps, the worst of about 200 endpoints of ``r4_tag_word``. The
  registered queue-bypass hits fanned out through three buffers (243 ps)
  into 16-way AND-OR muxes, then seven XOR levels of decode::

    u_update_queue.g_macro[1].macro_hit[10]/QN   94
    place28289/Y (BUFx10)                        243
    _084098_/Y (AND5x1)                          460
    _084187_/Y (XNOR2x2)                         999
    u_waycheck.r4_tag_word[154]/D               1051   slack -167

  The fix moves the selection a cycle earlier: the queue registers the
  bypass words themselves (512 more flops), so R4 keeps only a 2:1 choice
  ahead of the decoders (commit 147e6b3).

In ``shift`` the same placement showed -1,823 ps on ``scan_en``, which the
shift SDC bounds to one ``clk`` period as an asynchronous input, while
repair had strung 50 buffers along its single net. That stays open for the
scan work.

The floorplan check also failed on P2: with four SRAMs per bank, the old row
plan put two channels between SRAMs of different banks. The row plan now
turns the first SRAM of each half by the SRAMs per bank, so that every bank
boundary falls between two backs (checked by ``make check_floorplan``, which
fails on P2's database).
