Both revisions on the mended tree stage (R23)
=============================================

``make signoff`` from a clean clone of commit 4efc41c (the RTL of ee9c9f5,
the tree stage of ``runs/CK10-clock-split.rst``) with an empty build folder,
flow on 8 threads, started at 07:18. Three probes of the tree stage and a
local CI run shared the machine with it, so its times are not comparable
with R22's. This record is of the stages that had run when it was written;
the run had not reached its sign-off steps.

Stage times
-----------

=====================  ========  =======================================
stage                  minutes   note
=====================  ========  =======================================
synthesis              3.7       netlist identical to R22's
floorplan              3.0
global placement       38.6      placement identical to R22's
                                 (``3_5_place_dp`` checksum 0dad0e07)
detailed placement     5.2
clock tree             42.2      the same tree as probe CK11
global routing         11.0      no overflow
its two repairs        79        the second's setup repair 3,901 s
                                 (R22: 5,551)
detailed routing       57.7      8 threads, peak 19.1 GB, 0 violations
fill, Vt swaps         10        19 Vt swaps after the router
=====================  ========  =======================================

The clock tree
--------------

The tree stage split 68 clock nets with 242 buffers and put 3,874 leaf
delay buffers; the hold repair after it found 3,574 endpoints and the
hold chains left none (``FLW-0944``, ``FLW-0939``, ``RSZ-0046``), as on
CK11, whose placement and settings were the same.

The repairs at global routing
-----------------------------

The first repair, on the global route's clock arrivals::

  before  slow  setup WNS   -205.7 ps  TNS  -35686.1 ps  failing endpoints 1344
  before  fast  hold  WNS    -32.2 ps  TNS    -888.2 ps  failing endpoints 109
  repaired slow  setup WNS     16.8 ps  TNS       0.0 ps  failing endpoints 0
  repaired fast  hold  WNS     20.0 ps  TNS       0.0 ps  failing endpoints 0

The second, on the global route itself, started at -147.2 ps setup and
-59.7 ps hold, and ended at +2.2 ps and -12.0 ps, with 804 delay cells in
the hold chains and 7 endpoints left negative (R22: -4.9 and -54.2 ps,
3,189 delay cells, 234 endpoints)::

  hold chains: 804 delay cells put, 7 endpoints still negative
  worst slack max 2.18
  worst slack min -12.00

``make check_clock`` on the global route after both repairs
(``5_1_grt.odb``), against CK11's global route before any repair:

=======================  ==============  ================  ================
figure                   CK11 (global    R23 (global       R22 (routed,
                         route)          route, repaired)  SO22)
=======================  ==============  ================  ================
clk skew at SS           93.4 ps         138.7 ps          221.7 ps
clk insertion at SS      667.8 ps        715.5 ps          754.3 ps
clk skew at FF           74.4 ps         122.1 ps          217.3 ps
clk insertion at FF      449.1 ps        497.2 ps          562.8 ps
SRAM input hold at FF    -6.5 ps         +8.6 ps           -13.9 ps
clock gates' nets        pass (46.1 um)  pass (46.1 um)    fails (152.5 um,
                                                           on 4_cts.odb)
=======================  ==============  ================  ================

The repairs moved no clock cell, but the first routes the whole design
again and the second reroutes the nets that changed, and on that route
some clock wires came out longer. The latest register is now in the update
queue (``u_update_queue.g_entry[13].tag_word[70]``, 715.5 ps at SS): on its
path the wire from ``clkbuf_3_3_0`` to the split buffer
``clk_split_8326549`` 24 um away took the buffer's stage from 56.1 ps on
CK11's route to 93.1 ps, with the net's capacitance from 31.8 to 40.7 fF.
Insertion at SS stays above release 1.0's 631.6 ps; skew at SS is below
its 149.4 ps.

Routing and the Vt-swap stage
-----------------------------

The router reached 0 violations in seven passes (R22: 23489 3112 2238 40
4 4 0)::

  23322 3325 2149 29 7 7 0

The Vt-swap stage read setup at SS -46.7 ps (TNS -699.0 ps) and hold
-19.7 ps on the extracted routed database (R22: -32.5 ps and -47.8 ps),
and took setup to +0.02 ps with 19 swaps, where the swapped nets are
estimated; it does not repair hold::

  Before the swaps, extracted:
  worst slack max -46.67
  worst slack min -19.73
  [INFO FLW-0973] Vt swaps: 19 cells
  After the swaps, swapped nets estimated:
  worst slack max 0.02

The routed clock tree
---------------------

The final stage wrote ``6_final.odb``, its SPEF and GDS at 11:36, 4 hours
18 minutes after the start, and ``make signoff`` went on to its sign-off
steps. ``make check_clock`` (commit 13a260b's, with the clock gates' nets)
on ``6_final.odb`` with ``6_final.spef``:

=======================  ===============  ==============  ==============
figure                   release 1.0      R22 (SO22)      R23
                         (R20/R21)
=======================  ===============  ==============  ==============
clk skew at SS           149.4 ps         221.7 ps        154.5 ps
clk insertion at SS      631.6 ps         754.3 ps        708.5 ps
clk skew at FF           130.1 ps         217.3 ps        129.8 ps
clk insertion at FF      451.1 ps         562.8 ps        490.9 ps
SRAM input hold at FF    -11.3 ps         -13.9 ps        -19.7 ps
clock gates' nets        -                fails           pass (46.1 um)
=======================  ===============  ==============  ==============

The SRAM input hold miss is at ``u_bank_1.g_tag[1].u_tag.u_macro/we_in``.
Against R22 every clock figure is better; against release 1.0 skew at FF
is level, and skew and insertion at SS, insertion at FF and the SRAM input
hold are worse. The check fails on skew and insertion at both corners and
on the SRAM input hold at FF.

The first sign-off checks (partial)
-----------------------------------

The ``signoff run signoff/sf_slice.toml -j 6 --record`` step of the same
``make signoff`` started at 11:35 beside the I/O ECO. When this record
was written (11:57) it had printed these checks; the run and its
report had not ended, so nothing here is a verdict:

- lock, size, structure, placement, design, grid, crossings, equiv, lvs,
  macros, coverage, parasitics, corners and bench pass;
- slack: 38 of 44 items pass, setup among them at every corner and mode.
  Hold misses by -19.7 ps at FF on 82 endpoints (worst
  ``u_bank_1.tag_write_enable[1]`` to ``u_bank_1.g_tag[1].u_tag.u_macro/we_in``)
  and by -11.6 ps at TT on 2 (``r4_operation[24]`` to
  ``r5_tag_word[58]``), the same in shift; hold at SS is met, so the
  check fails on the two pending rows for hold at SS, which now have
  nothing under them (SO22: -47.8 ps at FF on 274, -20.8 ps at SS,
  -11.7 ps at TT, shift -93.8 ps at FF on 306);
- electrical is open: slew over 320 ps on 121 pins at SS, 44 at TT and
  52 at FF (SO22: 97, 24 and 20), worst 470.1 ps at
  ``u_waycheck.r3_west_data[116]/D``.

By 12:13 it had also printed: power and IR pass, constrained and sdc pass,
and clocks is open with 14 of 16 items: clock-pin slew at TT up to
144.6 ps on 38 of 11,245 pins (``u_update_queue.g_entry[14].tag_word[37]``;
SO22: 259.0 ps on 193, release 1.0: 162.8 ps on 293), the port register
skew items passing.
