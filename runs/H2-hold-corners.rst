Hold stage at three corners, on a copy of R25r's route (H2)
===========================================================

What was run
------------

The hold stage and the Vt-swap stages of commit 56a5928
(``flow/hold_eco.tcl``, ``flow/hold_chains.tcl``, ``flow/vt_swap.tcl``,
``flow/vt_apply.tcl``, with SS, TT and FF in every session) on a copy of
R25r's routed, filled database (``5_3_fillcell.odb``, 8 threads, in a work
folder of its own). R25r is a ``make signoff`` of commit 6ace71d, so the
tree and the repairs at global routing that led to this route are that
flow's, with two corners; only the stages after the router are the
present flow's. The figures below are the stages' own timing reads, in
their sessions, on the platform's extraction; no ``signoff`` run was made
on this database.

Figures
-------

=================================  ========  ========  =======================  ===========
database                           hold SS   hold TT   hold FF                  setup SS
=================================  ========  ========  =======================  ===========
R25r route, the stage's input      +19.7 ps  +7.5 ps   -9.4 ps on 22 endpoints  -53.9 ps
after round 1 and its route        +24.4 ps  +15.6 ps  +6.7 ps                  -53.1 ps
after the Vt swaps                 +24.4 ps  +15.6 ps  +6.7 ps                  -12.0 ps
R25r's own hold stage (6ace71d)    met       -3.5 ps   -15.3 ps on 9            not read
=================================  ========  ========  =======================  ===========

* Round 1 found 352 endpoints below the 10 ps margin at some corner and
  put 373 delay cells, with none left negative in its estimate.
* The incremental global route gave the new nets their routes among the
  kept ones; every wire (79,706 nets) was then removed and the detailed
  router routed every net along the global routes: 23,239 violations
  after its first pass, 3,176 after the second, 0 at the end, in
  39.2 minutes at a peak of 23.0 GB.
* On the new extraction no endpoint was below 0 ps at any corner, so the
  stage ended after one round (``FLW-0989``). Total negative setup went
  from -684.8 ps to -390.7 ps.
* The SRAM read path of SO25eco's miss, ``u_bank_3.g_tag[1].u_tag.u_macro/rd_out[100]``
  to ``u_waycheck.r3_east_data[228]``, read +49.5 ps at SS and +77.7 ps at
  FF on the input, and +38.8 ps at SS, +54.3 ps at TT and +62.3 ps at FF
  after the stage. The route along the kept global routes moved it by
  11 ps at SS, where R25r's new global route of every net had moved it by
  23 ps.
* The Vt-swap stage swapped 23 cells (one of them to the same size in
  SLVT, since the resizer chose a larger one). Hold read again at every
  corner on the swapped cells was unchanged, so no swap was taken back.
* Setup at SS stays at -12.0 ps on one endpoint after the swaps,
  ``u_update_queue.g_bank[3].bank_oldest[15]`` to ``u_bank_3.tag_word[74]``:
  the oldest-entry select drives five levels of fanout buffers (about
  450 ps at SS) and two long wires into bank 3, and the swap repair
  stopped at -12.0 ps from its 21st move on. This is a miss of this trial,
  not read further.

The edit stage's hold read on a bad input
-----------------------------------------

``flow/vt_apply.tcl`` was run on R25r's own hold-stage database with
R25r's 68 swaps, where the input already misses hold. It read 9 endpoints
below 0 ps (FF -15.3 ps, TT -3.5 ps), found no swapped cell on their
shortest paths, and stopped with ``FLW-0974``, as it must. Eight of the
nine are scan inputs of the update queue and bank 0; the ninth is
``u_bank_2.u_presence.u_macro/wd_in[88]``.

What it decided
---------------

The hold stage routes every net along the kept global routes instead of a
new global route of every net, and reads hold at every corner again after
its route: on this input one round met hold at SS, TT and FF. The
whole flow of this commit, from synthesis, is R26.
