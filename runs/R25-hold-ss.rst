Hold at SS on the I/O ECO (R25, E29)
====================================

R25 is one ``make signoff`` from a clean checkout of commit 6ace71d, the
flow with the hold repair on the routed database in both revisions, run
on two machines with the same result. E29 is its I/O ECO and SO25eco the
``signoff`` run on E29. Of that run, only the two items below were read,
as ``signoff`` printed them. Its databases, reports and other figures
were not available.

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
again on a clean checkout of 6ace71d (R25r, 8 threads, as the flow pins
them). Its stages repeat R24's figures (27 endpoints and 29 cells in the
chains after the tree, 624 endpoints and 1,111 cells at global routing,
+5.17 ps setup and +7.66 ps hold at its end), and the router ended with
0 violations. The path was read in timing sessions of their own, on the
tree's database (``4_cts.odb``, placement parasitics) and on the routed,
filled database (``5_3_fillcell.odb``, extracted with the platform's
rules), before the hold stage::

  u_bank_3.g_tag[1].u_tag.u_macro/rd_out[100] to u_waycheck.r3_east_data[228]

  database  corner  SRAM clock  R3 clock  SRAM out  logic  CRPR   hold slack
  tree      slow    587.5       771.9     196.2     52.8   -32.2  +83.7
  tree      fast    430.3       574.9     196.2     38.9   -23.9  +102.8
  routed    slow    465.1       671.1     196.2     50.2   -22.0  +49.5
  routed    fast    311.5       469.8     196.2     36.2   -14.8  +77.7

On the route, the R3 clock trails the SRAM clock by 206.0 ps at SS and
158.3 ps at FF, 48 ps apart, while the logic after the SRAM (one
``AO22``) differs by 14 ps. On the routed database no endpoint misses hold
at SS (22 miss at FF, worst -9.4 ps). The 12 SRAM-launched endpoints
within 40 ps of hold at SS, all R3 east words from bank 2, read +36.1 to
+39.5 ps at SS and 22 to 24 ps more at FF. The path from bank 2's SRAM to
the same register reads +39.2 ps at SS and +62.6 ps at FF.

The frozen revision's hold stage then put 370 delay cells ahead of 351
endpoints below its 10 ps margin at FF, reported none left negative, and
routed every net again with 0 violations (``FLW-0980``, ``FLW-0983``).
Read in the same way on its output (``5_4_hold.odb``), the path above is
at +72.5 ps at SS and +97.3 ps at FF: the new clock routes brought the
R3 clock 27.7 ps earlier at SS. No endpoint misses hold at SS there, but
9 miss at FF (worst -15.3 ps), where the routed database before the stage
had 22 (worst -9.4 ps). So the stage's own route moves hold by more than
its margin, and the stage does not read it again.

After the router, the flow reads hold at the fast corner alone: the hold
repair on the routed database (``flow/hold_eco.tcl``) picks its endpoints
and sizes its chains with ``flow/hold_chains.tcl``, whose searches name
the fast scene only. On the I/O ECO, the ECO's route of every signal net
comes first, then that stage, which routes every net again, the clock
nets too, and reads no hold after that route. The Vt-swap stage after it
repairs setup only.

The frozen revision's Vt-swap stage (68 swaps) and final stage leave the
path as it was: on R25r's final database (``6_final.odb``), the I/O
ECO's input, it reads +72.5 ps at SS and +97.3 ps at FF, with no
endpoint below 0 ps at SS and the same 9 at FF. So E29's own steps (its
route of every signal net, its hold stage with its route of every net,
and its Vt swaps) took the path from about +72.5 ps to -9.0 ps at SS, and
nothing read it before sign-off. How much of the 81.5 ps came from each
step, and how the clock arrivals moved, was not read, since E29's
database was not at hand.

Outcome
-------

The two items stand in the pending list with their figures
(``sf_slice_eco:slack:hold/func/SS`` and ``hold/shift/SS``). The flow was
not changed. The repair of the cause has two parts: read hold at both
corners in ``flow/hold_chains.tcl``, and read hold again after the hold
stage's own route. A change to the chains changes every stage from the
tree on, and so every figure of both revisions, and needs a whole ``make
signoff`` to be judged. R25r took 3 hours 18 minutes to its routed
database, and the hold stage, the I/O ECO with its own two routes and both
sign-off runs come after it. Until then the rows are keyed to SO25eco.

Not run or not read
-------------------

- E29's database and SO25eco's report: the four endpoints other than the
  worst are not named, and the path was not read on E29's route.
- R25r was stopped for time once its frozen revision was final, while
  the I/O ECO's route and the frozen revision's sign-off run had begun.
  Neither E29 nor a sign-off run of R25r was made again, so no sign-off
  figure of R25r is given. Its readings above are timing sessions of the
  flow's own (slow and fast corners, the flow's constraints and
  derates), not ``signoff``.
