Both revisions with the hold chains' margin mended (R24)
========================================================

``make signoff`` on a clean clone of commit a88e3a0 (the RTL of ee9c9f5),
flow on 8 threads, started at 13:46. Synthesis, floorplan and placement
were not run again: their inputs are the same as R23's (commit 4efc41c),
so the build folder was given R23's results and logs of those stages,
dated after the clone's files in stage order, and ``3_place.odb`` has
R23's checksum (55cb6d75). Make started at the tree stage, whose inputs changed
(``flow/hold_chains.tcl``).

The clone was moved twice while the run went on, each time before the
run reached a changed file's stage: to 26d6bd9 at 14:41, during global
routing, and to 0fde1c0 at 16:36, during detailed routing. Both moves
change ``flow/hold_eco.tcl`` (stage 5_4_hold, after the router), and the
second also ``flow/eco_io.tcl`` (the I/O ECO). The probes on R23's
database in ``runs/H1-hold-eco.rst`` decided both. R23's I/O ECO and
sign-off steps and the local CI shared the machine with it.

The run was stopped at 17:37, at the start of the hold repair on the
routed database (5_4_hold), with ``5_3_fillcell.odb`` written, since
the stage and the rest of the run could not have ended in the time that
was left. Make takes it up from there.

Stage times
-----------

=====================  ========  =======================================
stage                  minutes   note
=====================  ========  =======================================
clock tree             46.4      the same split and balance as R23 (68
                                 nets, 242 split buffers, 3,874 leaf
                                 delay buffers)
global routing         16.2      no overflow
first repair           12
second repair          86        setup pass, then 1,111 chain cells
detailed routing       69.2      8 threads, peak 19.5 GB, 0 violations
=====================  ========  =======================================

Hold chains with their margin
-----------------------------

=========================  ====================  =====================
stage                      R23 (margin read as   R24 (margin in ps)
                           0 ps)
=========================  ====================  =====================
after the tree (15 ps)     2 endpoints, 4 cells  27 endpoints, 29 cells
first repair at global     0 endpoints           0 endpoints
routing (20 ps)
second repair at global    339 endpoints, 804    624 endpoints, 1,111
routing (10 ps)            cells, 7 left         cells, none left
                           negative              negative
=========================  ====================  =====================

At the end of the repairs at global routing, on the global route's own
parasitics::

  R23:  worst slack max 2.18    worst slack min -12.00
  R24:  worst slack max 5.17    worst slack min 7.66

The first repair started from -158.0 ps setup and -46.1 ps hold at FF
(R23: -205.7 and -32.2 ps), the second from -144.2 and -75.7 ps (R23:
-147.2 and -59.7 ps).

Detailed routing
----------------

The router reached 0 violations in seven passes (R23: 23322 3325 2149 29
7 7 0), with the 1,111 chain cells more than R23 had::

  22827 3085 2066 33 4 4 0

The hold stage that the clone holds (commit 0fde1c0) made hold worse on a
copy of R23 (probe H1, try 6: -33.7 ps at FF after its route of every
net, against -19.7 ps before), so R24 waits at that stage for a better
one.
