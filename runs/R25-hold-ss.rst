Hold at SS on the I/O ECO (R25, E29)
====================================

R25 is one ``make signoff`` from a clean checkout of commit 6ace71d, the
flow with the hold repair on the routed database in both revisions, run
on two machines with the same result. E29 is its I/O ECO and SO25eco the
``signoff`` run on E29. Of that run, only the two items below were read,
as ``signoff`` printed them. Its databases, reports and other figures
were not available here.

What failed
-----------

SO25eco failed on two items that no pending row covered::

  sf_slice_eco:slack:hold/func/SS: -0.008993 ns (at least 0),
    u_bank_3.g_tag[1].u_tag.u_macro/rd_out[100] to
    u_waycheck.r3_east_data[228]$_DFF_P_/D; 5 of 24448 endpoints miss,
    by 0.02053 ns in all
  sf_slice_eco:slack:hold/shift/SS: -0.008993 ns (at least 0), the same
    path; 5 of 35965 endpoints miss, by 0.02053 ns in all

E28, the I/O ECO of commit 4efc41c on R23, met hold at SS (SO23eco), and
so did R23. The pending rows for hold at SS had been removed after SO23.

Cause
-----

The startpoint is an SRAM output. The SRAM's Liberty is one typical view,
and its clock-to-output is 218 ps at every corner and every load (196.2 ps
with the 10% early derate that the constraints give the macro). The R3
read-word registers sit behind their clock gate, well after the SRAM's
clock pin, and that clock lead grows at SS while the SRAM's output delay
does not. So these read paths have their least hold slack at SS, not at
FF.

To see this on the same design, the same ``make signoff`` was started
here on a clean checkout of 6ace71d (8 threads, as the flow pins them),
and the path was read with a timing session of its own on its clock-tree
database (``4_cts.odb``, placement parasitics)::

  u_bank_3.g_tag[1].u_tag.u_macro/rd_out[100] to u_waycheck.r3_east_data[228]

  corner  SRAM clock  R3 clock  SRAM out  logic  CRPR   hold slack
  slow    587.5       771.9     196.2     52.8   -32.2  +83.7
  fast    430.3       574.9     196.2     38.9   -23.9  +102.8

The clock lead of R3 over the SRAM is 184.4 ps at SS and 144.6 ps at FF,
40 ps apart, while the logic after the SRAM (one ``AO22``) differs by
14 ps. The path from bank 2's SRAM to the same register reads +62.5 ps at
SS and +77.6 ps at FF.

On that database no endpoint is below 0 ps of hold at SS, and no
SRAM-launched endpoint is within 40 ps of it. After the router, the flow
reads hold at the fast corner alone: the hold repair on the routed
database (``flow/hold_eco.tcl``) picks its endpoints and sizes its chains
with ``flow/hold_chains.tcl``, whose searches name the fast scene only. On the I/O ECO, that stage runs on the ECO's route and
then routes every net again, the clock nets too, and the Vt-swap stage
after it repairs setup only. So hold at SS on E29's final route is first
read at sign-off, and the 15 to 20 ps by which SS trails FF on these
paths is not covered by the stage's 10 ps margin at FF.

Outcome
-------

The two items stand in the pending list with their figures
(``sf_slice_eco:slack:hold/func/SS`` and ``hold/shift/SS``). The flow was
not changed. The repair of the cause is to read hold at both corners in
``flow/hold_chains.tcl`` and in the hold stage's endpoint search, but a
change there changes every stage from the tree on, and so every figure of
both revisions, and needs a whole ``make signoff`` to be judged. Until
then the rows are keyed to SO25eco.

Not run or not read
-------------------

- E29's database and SO25eco's report: the five endpoints other than the
  worst are not named, and the path was not read on E29's route.
- The rebuild here was stopped before the ECO, for time; it reached the
  stage given in ``runs/runs.csv`` (R25r).
