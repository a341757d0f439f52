Slice integration
=================

The slice is placed as one hard block, ``sf_slice``, in the strip between
the home node (south) and the snoop network (north). It holds 16
``fakeram_256x128`` SRAMs in a row along its north edge, and its logic in
the central gap between bank 1 and bank 2 and in the south band beneath
the SRAMs. The slice is **not signed off** (see Status).

Both revisions are built on the RTL of commit ee9c9f5 by one ``make
signoff`` from a clean clone of commit 4efc41c (flow on 8 threads). The
frozen revision is run R23, and SO23 is the whole ``signoff`` run on it.
The ECO revision is run E28, the I/O ECO on R23's routed database, and
SO23eco is the whole ``signoff`` run on E28. The same ``make signoff`` ran
the project's own checks and wrote both revisions' hand-off views. The
pin positions, the outline and the views below were read from R23's and
E28's final databases and their hand-off views, and every figure names its
run. Release 1.0 (tag ``v1.0``, runs R21, E24, SO21 and SO21eco) was built
on the RTL before commit ee9c9f5, and its figures are in the run records.

Outline
-------

=====================  ===============================  ==================
figure                 value                            run
=====================  ===============================  ==================
die (um)               (0, 0) to (536.112, 136.080)     R23, E28
core (um)              (2.160, 2.160) to                R23, E28
                       (533.952, 133.920)
die area               72,954.1 um2                     SO23
core area              70,068.9 um2                     SO23
SRAM row (um)          x 2.160 to 533.932,              R23, E28
                       y 49.920 to 133.920
central gap (um)       x 193.1 to 343.1 (150.0 wide)    R23, E28
=====================  ===============================  ==================

The core is 531.792 x 131.760 um (4.04 to 1) inside a margin of 2.16 um,
and the die is under the specification's 73,000 um2. The block's origin is
its lower left corner, with the home node side to the south. The ECO
revision keeps the outline and the SRAM places (E28), and it moves no
frozen cell (``make eco_checks`` on E28).

Pins
----

Every signal pin touches the die edge: 71 on the west edge, 123 on the
south edge, 75 on the north edge and none on the east edge. North and south
pins are 0.024 x 0.192 um on M5, west pins 0.192 x 0.024 um on M4, each on
its layer's 48 nm track grid. The rule is ``flow/pins.tcl``: each group is
one row in bus order, the lookup row centred on the south edge, the probe
row on the north edge and the west row on y 50.0 um, with each scan input
beside its output. A position below is a pin's centre along its edge from
the die origin, west pins from south to north, the others from west to
east.

Frozen revision
~~~~~~~~~~~~~~~

Read from R23's hand-off pin list (``sf_slice.pins.tsv``). E28's pin
list has the same west and south rows.

=====  ==========================================  =======  =====  ====================  =====
edge   ports, in edge order                        dir      layer  first to last (um)    pitch
=====  ==========================================  =======  =====  ====================  =====
west   ``ring_in_valid``, ``ring_in_data[0]`` to   in       M4     y 16.380 to 31.740    0.96
       ``[15]``
west   ``ring_out_valid``, ``ring_out_data[0]``    out      M4     y 32.700 to 48.060    0.96
       to ``[15]``
west   ``ring_clk``, ``ring_rst_n``, ``clk``,      in       M4     y 49.020 to 52.860    0.96
       ``rst_n``, ``scan_en``
west   ``scan_in[0]``, ``scan_out[0]``,            in, out  M4     y 53.820 to 83.580    0.96
       ``scan_in[1]``, ... ``scan_out[15]``
south  ``lookup_req_valid``, ``lookup_req_ready``  in, out  M5     x 232.908, 233.484    0.576
south  ``lookup_req_data[0]`` to ``[55]``          in       M5     x 234.060 to 265.740  0.576
south  ``lookup_rsp_valid``                        out      M5     x 266.316             0.576
south  ``lookup_rsp_data[0]`` to ``[63]``          out      M5     x 266.892 to 303.180  0.576
north  ``probe_req_valid``                         out      M5     x 246.732             0.576
north  ``probe_req_data[0]`` to ``[47]``           out      M5     x 247.308 to 274.380  0.576
north  ``probe_req_credit``, ``probe_rsp_valid``   in       M5     x 274.956, 275.532    0.576
north  ``probe_rsp_data[0]`` to ``[23]``           in       M5     x 276.108 to 289.356  0.576
=====  ==========================================  =======  =====  ====================  =====

``clk`` is at y 50.940 um.

ECO revision
~~~~~~~~~~~~

The ECO revision keeps every west and south pin and moves the 75 probe
pins into the east fifth of the north edge, east of x 428.9 um.
``flow/eco_io.tcl`` puts them on M5 at the same pitch and in the same
order, centred on the westmost channel top kept free in the east fifth
(x 459.736 to 471.736 um), and writes ``probe_pin_order.tsv`` in the
revision's results folder. The rows below are that file as E28 wrote it on
R23, and E28's hand-off pin list gives the same positions.

=====  ==========================================  =======  =====  ====================  =====
edge   ports, in edge order                        dir      layer  first to last (um)    pitch
=====  ==========================================  =======  =====  ====================  =====
north  ``probe_req_valid``                         out      M5     x 444.444             0.576
north  ``probe_req_data[0]`` to ``[47]``           out      M5     x 445.020 to 472.092  0.576
north  ``probe_req_credit``, ``probe_rsp_valid``   in       M5     x 472.668, 473.244    0.576
north  ``probe_rsp_data[0]`` to ``[23]``           in       M5     x 473.820 to 487.068  0.576
=====  ==========================================  =======  =====  ====================  =====

Clocks and resets
-----------------

==============  ==========================  ===================================================
pin             kind                        reaches
==============  ==========================  ===================================================
``clk``         clock, 943 ps               everything but the ring node, the SRAM clocks too
``ring_clk``    clock, 10 ns, asynchronous  the register ring node only
``rst_n``       reset, active low           the ``clk`` domain, through ``reset_sync``
``ring_rst_n``  reset, active low           the ``ring_clk`` domain, through ``reset_sync``
==============  ==========================  ===================================================

Both clocks have 28 ps of setup and 8 ps of hold uncertainty in both modes,
with a 5% derate on cells and nets (``flow/sf_slice.common.sdc``). The two
domains cross only through synchronizers: the register ring's request and
acknowledge, and each domain's synchronized reset, which enters the other
domain through two stages of the receiving clock. Each crossing path is
bounded to 943 ps from launch with no hold check, so the top needs no
relation between the two clocks.

The ``clk`` tree starts at the west pin and runs through a buffered trunk
into the central gap (Specification, Clocks, resets and modes). With R23's
extracted parasitics (``make check_clock``, run by ``make signoff``):

======  =============================  ========  ==================  ========
corner  clk at the registers           clk skew  ring_clk            ring_clk
        (min, mean, max)                         (min to max)        skew
======  =============================  ========  ==================  ========
SS      554.0, 602.8, 708.5 ps         154.5 ps  143.5 to 187.5 ps   44.0 ps
FF      361.1, 394.1, 490.9 ps         129.8 ps  89.1 to 122.8 ps    33.6 ps
======  =============================  ========  ==================  ========

Both ``clk`` figures fail the clock check's limits of 60 ps of skew and
400 ps of insertion (R23). The port budgets count from the mean arrival at
the slice's registers, so the top must deliver ``clk`` to the pin earlier
than to its own registers by about that mean: 602.8 ps at SS and 394.1 ps
at FF (R23). The sign-off's own mean over the 225 ``clk`` port registers
is 563.4 ps at SS and 368.9 ps at FF, and every port register lies within
its skew window (SO23). The ECO revision keeps R23's clock tree and its
wires.

Either reset may be asserted at any time, alone or with the other, and no
order between them is required. Each takes effect within two cycles of its
clock and is released on that clock two cycles after the pin rises, so its
clock must run then. The SDC bounds both to 943 ps from the pin, with no
hold check. After ``rst_n`` the slice sweeps its SRAMs for 256 cycles with
``lookup_req_ready`` at 0, and sends no probe for ``DRAIN`` cycles (reset
value 1024). The snoop network's credit state and the agents' caches must
be reset (or flushed) with ``rst_n``. The slice interface page (Reset)
gives the rest.

Scan
----

There are 16 scan chains, each from ``scan_in[i]`` to ``scan_out[i]`` and
inside one clock domain, so no lockup latch is needed. ``scan_en`` at 1
shifts every chain and opens every clock gate, and in functional mode it
must be held at 0. Shift runs at 100 MHz on both clocks, with ``scan_en`` a
clocked input like ``scan_in``. The chains were stitched by location after
global placement (``flow/scan_stitch.tcl``), chain 0 over the ``ring_clk``
registers and chains 1 to 15 in bands from south to north. Their order is
in ``scan_chains.tsv`` in the flow's results folder. Each scan flop shifts
through its inverting output (SDFH, QN), so a chain with an odd number of
flops returns its input inverted. Shifting every chain of R23's final
database (``make scan_flush``, 869 shifts, run by ``make signoff``) gave:

==========================  ========  ==========  ============
chains                      clock     flops each  at scan_out
==========================  ========  ==========  ============
0                           ring_clk  126         true
1 to 15                     clk       741         inverted
==========================  ========  ==========  ============

That is 11,241 scan flops, every scan flop of R23's netlist. The flush is
a functional simulation without delays. In SO23 shift setup passes at
every corner (worst +491.4 ps at SS). Shift hold misses by 19.7 ps at FF
on 82 endpoints and by 11.6 ps at TT on 2, the same counts and worst paths
as in the functional mode (Status), and is met at SS.

Port budgets
------------

An input delay is the part of the period that the outside uses up to the
pin, and an output delay the part that it needs after the pin. Both count
from the mean clock arrival at the slice's registers, and the SDC gives them
against the clock pin of the register nearest that mean. Every minimum
delay is 0. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output
drives 5 fF.

=========================================  ========  =================  =================
ports                                      clock     frozen revision    ECO revision
=========================================  ========  =================  =================
``lookup_*``, in and out                   clk       40%, 377.2 ps      50%, 471.5 ps
``probe_*``, in and out                    clk       45%, 424.35 ps     45%, 424.35 ps
``ring_in_*``, ``ring_out_*``              ring_clk  50%, 5 ns          50%, 5 ns
``scan_in[0]``, ``scan_out[0]``, func      ring_clk  10%, 1 ns          10%, 1 ns
``scan_in[1:15]``, ``scan_out[1:15]``,     clk       10%, 94.3 ps       10%, 94.3 ps
func
every port and ``scan_en``, shift          both      50%, 5 ns          50%, 5 ns
=========================================  ========  =================  =================

The scan ports get a nominal 10% in functional mode, where they carry
nothing, so only the shift budget binds. ``rst_n`` and ``ring_rst_n`` have
only the 943 ps bound above. In SO23 the constraints pass, and every one
of the 225 ``clk`` port registers lies inside the skew window that
sign-off allows (47.15 ps from the mean at SS), the worst
``u_ingress.r1_operation[12]`` 35.0 ps early at SS, so the budgets hold as
written. The frozen revision's worst port paths in SO23 are an output
setup slack of +127.4 ps at SS (``probe_req_data[46]``) and an output hold
slack of +32.3 ps at FF (``probe_req_data[33]``).

The table below gives the ECO revision's port paths as the worst setup
slack at SS per group, with the revision's constraints, and the longest
distance from a pin to its registers on E28. The first column is R23's
final database with its own pins and the third is E28's, both with
extracted parasitics (``make eco_ports``, run on the databases of the
``make signoff``). The second is E28 before its route
(``flow/eco_io.tcl`` log).

=========  ===  =============  ================  ===================  ========
interface  dir  R23 pins,      E28 at global     E28 routed,          distance
                extracted      routing (est.)    extracted            (um)
=========  ===  =============  ================  ===================  ========
lookup     in   +41.2 ps       +58.6 ps          +63.9 ps             20.2
lookup     out  +217.6 ps      +194.4 ps         +201.7 ps            36.0
probe      in   +90.1 ps       -12.3 ps          +26.0 ps             368.5
probe      out  +127.4 ps      +36.6 ps          +22.0 ps             289.0
=========  ===  =============  ================  ===================  ========

On E28's final database every group meets its budget, the probe outputs
by 22.0 ps and the probe inputs by 26.0 ps, and FF hold is at least
+28.9 ps in every group. SO23eco, with its own extraction, reads the worst
output setup slack at SS as +22.9 ps (``probe_req_data[46]``). The 50%
lookup budget leaves +63.9 ps at the lookup input registers and +201.7 ps
at the outputs. The ECO's repair runs twice before its route with 60 ps
of margin, the second time on global-routing estimates, where it left one
probe input 12.3 ps short (E28).

Supplies, power and IR drop
---------------------------

``VDD`` and ``VSS`` are pins on M8 straps, 1.6 um wide, that run east to
west across the core from x 2.160 to 533.952 um, one strap of each net
every 10.8 um: 12 ``VDD`` straps centred at y 6.760 to 125.560 um and 13
``VSS`` straps at y 4.160 to 133.760 um (R23's and E28's LEF abstracts).
The top joins every strap from its M9. SO23 measured, on R23:

=====================  ===============  ===============  ============
figure                 value            share of the     left for the
                                        3% on the rail   levels above
=====================  ===============  ===============  ============
power on the workload  121.5 mW
static drop, ``VDD``   0.92% (6.4 mV)   31%              2.08%
static drop, ``VSS``   0.87% (6.1 mV)   29%              2.13%
=====================  ===============  ===============  ============

The ECO revision (SO23eco on E28) draws 121.6 mW, with a static drop of
0.94% on ``VDD`` and 0.89% on ``VSS`` at the same place. Of the frozen
revision's power, the 16 SRAMs take 96.5 mW (48.5 mW from the fakeram
Liberty and 3 mW per macro from the sign-off configuration) and the clock
network 14.6 mW (SO23). The drop is the block's own, with ideal supplies
at its M8 pin shapes. The specification's limit is 3% per rail (21 mV at
0.7 V). In a hierarchy the drops of the levels add, so the slice uses 31%
of the chip's ``VDD`` budget and 29% of its ``VSS`` budget, and the levels
above, from the bumps to the slice's M8 pins, have what is left. The worst
drop on both rails is at a clock split buffer (``clk_split_8226548``) at
(174.6, 84.5) um, in the 18 um channel beside bank 1's presence SRAM.
R22's drop was twice as large (1.82% on ``VDD``, SO22), at a buffer of the
clock trunk in the same channel's mouth; why it halved was not read. The
activity
comes from a simulation without cell delays, so glitch power is left out.

Keep-outs and routing layers
----------------------------

Signals are routed on M2 to M7 (``flow/config.mk``), with M1 inside the
cells, and SO23's routing check passes against the sign-off limit of M7 as
the top signal layer. M8 carries the supply straps only. The power
grid (``flow/pdn.tcl``) uses these layers:

=====  =======================================  ========  ========
layer  shape                                    width     pitch
=====  =======================================  ========  ========
M1     rails along the rows                     0.018 um  0.54 um
M2     rails along the rows                     0.018 um  0.54 um
M5     straps over the whole core, on the SRAM  0.12 um   5.4 um
       M4 rails
M6     straps over the whole core               0.288 um  5.4 um
M7     straps                                   0.544 um  10.8 um
M8     straps, the supply pins                  1.6 um    10.8 um
=====  =======================================  ========  ========

The abstract is written with ``write_abstract_lef -bloat_occupied_layers``,
so that the layers that the slice uses, M1 to M8, are obstructed over the
block, and the top routes over the slice on M9 and above. R23's and E28's
abstracts obstruct M1 to M8 (and the implant layers) from x 0 to
533.952 um over the full height, so the 2.16 um strip along the east edge
is left open. Neither the specification nor the flow gives a halo around
the slice.

Inside the slice, each SRAM has a halo of 1.08 um on every side where the
rows are cut for taps (``MACRO_ROWS_HALO_X`` and ``_Y``), and its power grid
the same, but no instance halo (``flow/macro_place.tcl``). The channels
between SRAMs are 12, 12, 15 and 18 um wide from each core edge toward the
gap. Cells are kept out of each channel mouth (soft, y 47.92 to 57.92 um in
R23), the rest of a channel is filled to 50% at most (25% beside the gap),
and the top 10 um of the two channels in the east fifth is kept free for
the ECO's probe repeaters (soft, x 459.736 to 471.736 and 505.204 to
517.204 um, y 123.92 to 133.92 um in R23).

Figures that are estimates
--------------------------

The kit's ``fakeram_256x128`` has one typical Liberty view, which the flow,
sign-off and the hand-off models read at SS and at FF alike, with twice the
cell derate (10%) on it. Every figure that includes an SRAM arc is
therefore an estimate:

* slack into and out of the SRAMs: in R23 (``make check_clock``) SRAM
  input hold at FF misses by 19.7 ps (a write enable of bank 1), SRAM
  input setup at SS passes by 54.4 ps and SRAM output setup at SS by
  53.9 ps. SO23's worst setup path (+0.02 ps at SS, from the update
  queue to bank 3's tag word) touches no SRAM, and its worst hold path at
  FF (-19.7 ps) ends at the SRAM write enable above;
* the SRAMs' power and the IR drop that follows (96.5 of 121.5 mW,
  VDD 0.92%, VSS 0.87%, SO23);
* any arc of the hand-off Liberty models through an SRAM. Every lookup and
  probe port goes straight to or from a flip-flop beside its pin
  (Specification, Floorplan), so the port arcs include none.

DRC and LVS take the SRAMs as black boxes with their LEF pins (SO23).

Revisions
---------

==========================  ==================================  ==================================
                            ``sf_slice`` (frozen)               ``sf_slice_eco`` (I/O ECO)
==========================  ==================================  ==================================
database                    the flow's routed database (R23)    ``flow/eco_io.tcl`` on the frozen
                                                                routed database, then the Vt-swap
                                                                stage (E28 on R23)
lookup budget               40%, 377.2 ps                       50%, 471.5 ps
probe pins                  middle of the north edge            east fifth of the north edge
functional SDC              ``flow/sf_slice.func.sdc``          ``eco/sf_slice_eco.func.sdc``
shift SDC                   ``flow/sf_slice.shift.sdc``         ``flow/sf_slice.shift.sdc``
Liberty library names       ``sf_slice_ss``, ``sf_slice_ff``    ``sf_slice_eco_ss``,
                                                                ``sf_slice_eco_ff``
==========================  ==================================  ==================================

The ECO revision keeps the ports, clock tree, logic up to sizes and
buffers, outline, pin order, every pin but the probe pins and the cell
places. It may add or move at most 3% of the instances (``make
eco_checks``) and must be equivalent to the frozen final netlist. On R23,
E28's repair added 151 cells and changed 33 frozen ones, 184 against
86,969 frozen cells (0.21%). The 15 resized cells that the
legalization moved took their frozen size and place back, but the last
legalization moved one more resized cell, ``input610``, by 0.162 um, and
the script did not check again; the locked ``frozen`` table allows no
moved cell, so SO23eco fails there. The script now legalizes again until
no frozen cell has moved (commit cc37a27). The ECO keeps the 5,758 clock
nets' wires and routes every other net again, so its timing differs from
the frozen revision's on paths that it did not edit.

The ECO ends with the frozen flow's Vt-swap stage on its own route
(``flow/vt_swap.tcl`` and ``flow/vt_apply.tcl``). On E28 it swapped 42
cells to a faster threshold voltage at their size and place, which took
setup at SS on the extracted route from -61.1 ps to an estimated -4.2 ps
(SO23eco reads -4.2 ps on the final database), with FF hold at -17.2 ps
before and after. ``make eco_checks`` on E28 counts 152 cells added or
moved (0.17%, within the 3% limit), with the probe pins in the east fifth
and 4.41% of the logic cells SLVT. ``frozen`` passes in SO23eco on ports,
clock tree, logic, outline, pin order and pins, with the 75 probe pins as
its listed exception, and fails on placement. The views here are E28's.

Both revisions have the same ports and the same cell name, ``sf_slice``, so
the top's netlist is the same either way and the top loads the views of
exactly one revision: ``sf_slice`` if the home node keeps the probe pins in
the middle of the north edge and a 40% lookup budget, ``sf_slice_eco`` if
it moves them to the east fifth with a 50% lookup budget. The library names
tell which revision is loaded.

Views
-----

``make handoff REVISION=sf_slice`` and ``make handoff REVISION=sf_slice_eco``
write the views of one revision to ``build/handoff/REVISION/``, emptying it
first, from ``build/flow/results/asap7/sf_slice/base/`` for the frozen
revision and from ``ECO_RESULTS`` (default ``.../sf_slice/eco/``) for the
ECO revision. The target never runs the flow, and a missing database, GDS
or SDC, or a view not written, fails it. ``MANIFEST`` beside the views
lists each view with what it was made from and its corner. Its first line
names the results folder and the scripts' commit but not the run, so the
run must be noted with the views.

=========================  =========================  ========================================  =========
file                       view                       made from                                 corner
=========================  =========================  ========================================  =========
``REVISION.gds``           GDS (SRAM cells empty)     ``6_final.gds``, copied                   none
``REVISION.lef``           LEF abstract               ``6_final.odb``                           none
``REVISION.v``             netlist without taps,      ``6_final.odb``                           none
                           decaps and fillers
``REVISION.pg.v``          netlist of every cell,     ``6_final.odb``                           none
                           with ``VDD`` and ``VSS``
``REVISION.pins.tsv``      signal pins in edge        ``6_final.odb``                           none
                           order, layer and centre
``REVISION_ss.spef``       SPEF (OpenRCX)             ``6_final.odb``, the kit's RCX rules      SS
``REVISION_ff.spef``       copy of the SS SPEF        the kit has one set of RCX rules          FF
``REVISION_func.sdc``,     each mode's SDC, written   the mode's SDC files, ``6_final.odb``,    SS and FF
``REVISION_shift.sdc``     whole                      both SPEF
``REVISION_ss.lib``,       Liberty timing model,      ``6_final.odb``, that corner's SPEF and   SS, FF
``REVISION_ff.lib``        func mode                  libraries, func SDC without
                                                      ``set_driving_cell``
=========================  =========================  ========================================  =========

The SDC's port delays name a register clock pin inside the slice, which
takes the slice instance's path in flat timing at the top. The Liberty
models leave out the outside driver, which would otherwise sit in every
arc, and there is no shift-mode model. Both corners' libraries include the
typical SRAM view. In the ``make signoff`` of R23, ``make handoff
REVISION=sf_slice`` wrote every view of the frozen revision from R23, and
``make handoff REVISION=sf_slice_eco`` every view of the ECO revision from
E28, with the scripts of commit 4efc41c (first line of each
``MANIFEST``).

Status
------

Neither revision is signed off. SO23 on R23 ends SIGNOFF FAIL with 25
checks passing: equivalence, the bench on RTL and netlist, the comparison
with the RTL, coverage, mutants, crossings, structure, placement, the power
grid and IR drop, routing, DRC, LVS, the constraints and port register
skew among them. Slack failed it only because two pending rows, for hold
at SS, had nothing under them; with them taken off the list, slack,
clocks and electrical read OPEN (SO23k). SO23eco on E28 ends SIGNOFF FAIL
with 25 checks passing, equivalence against the frozen netlist among
them. It fails on ``frozen`` placement (one moved cell, above) and on the
same two empty rows; with the rows taken off and the moved cell listed,
slack, clocks, electrical and frozen read OPEN (SO23ecok).

==================  ====================================  ====================================
class               ``sf_slice`` (SO23)                   ``sf_slice_eco`` (SO23eco)
==================  ====================================  ====================================
setup               met at every corner (+0.02 ps at SS,  -4.2 ps at SS on 1 of 24,452
                    +203.2 ps at TT, +282.7 ps at FF)     endpoints, met at TT and FF
hold                -19.7 ps at FF on 82 of 24,448        -17.2 ps at FF on 104 endpoints,
                    endpoints, -11.6 ps at TT on 2, met   -9.4 ps at TT on 2, met at SS, the
                    at SS, the same in shift              same in shift
electrical          slew over 320 ps on 121 pins at SS,   slew over 320 ps on 158 pins at SS,
                    worst 470.1 ps                        worst 460.2 ps
clocks              clock-pin slew at TT over 60 ps on    clock-pin slew at TT over 60 ps on
                    38 pins, worst 144.6 ps               39 pins, worst 137.4 ps
clock skew and      154.5 ps and 708.5 ps at SS, 129.8    not measured
insertion (own)     ps and 490.9 ps at FF, against 60
                    and 400 ps (``make check_clock``
                    on R23)
frozen              not applicable                        fails on placement (one cell moved
                                                          by 0.162 um)
==================  ====================================  ====================================

The hold misses come from the flow of commit 4efc41c, which had no hold
repair after the router and whose hold chains at global routing took only
endpoints already negative. The flow now has both
(``runs/H1-hold-eco.rst``). On it, one ``make signoff`` of commit 6ace71d
(R25 and its I/O ECO E29, ``runs/R25-hold-ss.rst``) misses hold at SS in
the I/O ECO revision by 9.0 ps on 5 endpoints, in func and in shift
(SO25eco), where E28 met it. These are SRAM read words into the R3
registers. The SRAM model's clock-to-output is the same at every corner,
while the R3 registers are clocked about 206 ps after the SRAM at SS and
158 ps at FF (R25's frozen route), so these paths have their least hold
slack at SS. The hold repairs of that flow after the ECO's route read the
fast corner alone, and its hold stage's own route of every net was not
read again; the present flow reads hold at SS, TT and FF in every repair
and again after every route or swap that follows one. A
top-level hold check should therefore cover the SS corner on paths that
start at the SRAM outputs. The run's other figures were not read.

The pending list gives each open item of both revisions with its cause.
Until these close, views made from these databases are fit for
floorplanning, power planning and budgeting at the top, not for tape-out.
