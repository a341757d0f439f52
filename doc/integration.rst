Slice integration
=================

The slice is placed as one hard block, ``sf_slice``, in the strip between
the home node (south) and the snoop network (north). It holds 16
``fakeram_256x128`` SRAMs in a row along its north edge, and its logic in
the central gap between bank 1 and bank 2 and in the south band beneath
the SRAMs. The slice is **not signed off** (see Status).

The databases described are those of release run 1.0: one ``make
signoff`` from a clean checkout of commit bca4913 with an empty build
folder. Its flow run R21 built the frozen revision to GDS, and its whole
sign-off run SO21 read it. The same invocation's I/O ECO, E24, built the
revised revision on R21's routed database, and SO21eco read it; both
revisions' views were written in it. R21 repeats R20 and R18 stage for
stage (the same repair counts and router passes), so the frozen
revision's figures are also R20's and R18's. The pin positions, the
outline and the views below were read from R21's and E24's final
databases and their hand-off views. Both revisions are of the RTL of
commit 7d929d2 (the later four copies of the queue's drain choice, run
R19, were taken out again). Every figure names its run.

The RTL has since changed (commit ee9c9f5, five defects mended, see the
specification's walker and clock-crossing sections). The ports, pins,
outline, clocks and constraints stay as on this page, and the flow lays
the frozen revision out again on the new RTL (run R22). Until a release
run has signed off both revisions on it, the figures below are those of
release 1.0.

Outline
-------

=====================  ===============================  ==================
figure                 value                            run
=====================  ===============================  ==================
die (um)               (0, 0) to (536.112, 136.080)     R21
core (um)              (2.160, 2.160) to                R21
                       (533.952, 133.920)
die area               72,954.1 um2                     SO21
core area              70,068.9 um2                     SO21
SRAM row (um)          x 2.160 to 533.952,              R13, R21
                       y 49.920 to 133.920
central gap (um)       x 193.1 to 343.1 (150.0 wide)    R13, R21
=====================  ===============================  ==================

The core is 531.792 x 131.760 um (4.04 to 1) inside a margin of 2.16 um,
and the die is under the specification's 73,000 um2. The block's origin is
its lower left corner, with the home node side to the south. The ECO
revision keeps the outline and the placement.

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

Read from R21's hand-off pin list (``sf_slice.pins.tsv``). R13 to R18
had the same pins.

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
revision's results folder. The rows below are that file as E13 wrote it on
R12. E19 on R14, E21 on R20 and E24 on R21 wrote the same pin order.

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
domains cross only through the register ring's synchronizers, each path
bounded to 943 ps from launch with no hold check, so the top needs no
relation between the two clocks.

The ``clk`` tree starts at the west pin and runs through a buffered trunk
into the central gap (Specification, Clocks, resets and modes). With R21's
extracted parasitics (``make check_clock``, run by ``make signoff``):

======  =============================  ========  ==================  ========
corner  clk at the registers           clk skew  ring_clk            ring_clk
        (min, mean, max)                         (min to max)        skew
======  =============================  ========  ==================  ========
SS      482.2, 518.2, 631.6 ps         149.4 ps  164.6 to 183.7 ps   19.1 ps
FF      321.0, 350.7, 451.1 ps         130.1 ps  98.8 to 117.8 ps    19.0 ps
======  =============================  ========  ==================  ========

Both ``clk`` figures fail the clock check's limits of 60 ps of skew and
400 ps of insertion (R21). The port budgets count from the mean arrival at
the slice's registers, so the top must deliver ``clk`` to the pin earlier
than to its own registers by about that mean: 518.2 ps at SS and 350.7 ps
at FF (R21). The sign-off's own mean over the 225 ``clk`` port registers
is 484.0 ps at SS and 327.9 ps at FF, and every port register lies within
its skew window (SO21).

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
flops returns its input inverted. Shifting every chain of R21's final
database (``make scan_flush``, 868 shifts, run by ``make signoff``) gave:

==========================  ========  ==========  ============
chains                      clock     flops each  at scan_out
==========================  ========  ==========  ============
0                           ring_clk  124         true
1, 3, 6, 8, 11, 13          clk       739         inverted
2, 4, 5, 7, 9, 10, 12,      clk       740         true
14, 15
==========================  ========  ==========  ============

That is 11,218 scan flops, every scan flop of the netlist (R21). The flush
is a functional simulation without delays. In SO21 shift setup passes at
every corner (worst +618.9 ps at SS), and shift hold misses at FF on the
same 14 endpoints as functional hold, by up to 11.3 ps (SRAM data
inputs); shift hold at SS and TT passes.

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
only the 943 ps bound above. In SO21 the constraints pass, and every one
of the 225 ``clk`` port registers lies inside the skew window that
sign-off allows (47.15 ps from the mean at SS), the worst
``u_probe_egress.probe_req_valid`` 41.3 ps late at SS, so the budgets hold
as written. The frozen revision's worst port paths in SO21 are an output
setup slack of +175.6 ps at SS (``probe_req_valid``) and an output hold
slack of +40.5 ps at FF (``lookup_rsp_valid``).

The ECO revision's routed port paths (E24 on R21, extracted, ``make
eco_ports`` after release run 1.0), worst slack per group with the
revision's constraints, and the distance from each pin to its register:

=========  ===  =============  ================  ===================  ========
interface  dir  frozen pins,   E24 at global     E24 routed,          distance
                extracted      routing (est.)    extracted            (um)
=========  ===  =============  ================  ===================  ========
lookup     in   +73.3 ps       +77.3 ps          +86.1 ps             48.3
lookup     out  +166.6 ps      +159.3 ps         +168.6 ps            80.1
probe      in   +62.7 ps       +24.2 ps          +28.2 ps             406.5
probe      out  +175.3 ps      +61.3 ps          +64.2 ps             312.0
=========  ===  =============  ================  ===================  ========

FF hold is at least +21.3 ps in every group. The 50% lookup budget leaves
+86.1 ps at the lookup input registers and +168.6 ps at the outputs. The
ECO's repair runs twice before its route with 60 ps of margin, the second
time on global-routing estimates; E21, with one round and no margin, had
left three probe inputs 42.8 ps short on the routed database. The E13,
E19 and E21 records give the earlier trials.

Supplies, power and IR drop
---------------------------

``VDD`` and ``VSS`` are pins on M8 straps, 1.6 um wide, that run east to
west across the core from x 2.160 to 533.952 um, one strap of each net
every 10.8 um: 12 ``VDD`` straps centred at y 5.960 to 125.560 um and 13
``VSS`` straps at y 3.360 to 133.760 um (R13). The top joins every strap
from its M9. SO21 measured, on R21:

=====================  ===============  ===============  ============
figure                 value            share of the     left for the
                                        3% on the rail   levels above
=====================  ===============  ===============  ============
power on the workload  119.7 mW
static drop, ``VDD``   1.52% (10.6 mV)  51%              1.48%
static drop, ``VSS``   1.31% (9.2 mV)   44%              1.69%
=====================  ===============  ===============  ============

The ECO revision (SO21eco on E24) draws 119.8 mW, with a static drop of
1.55% on ``VDD`` and 1.34% on ``VSS`` at the same place. Of the frozen
revision's power, the 16 SRAMs take 96.6 mW (48.6 mW from the fakeram Liberty
and 3 mW per macro from the sign-off configuration) and the clock network
12.1 mW (SO21's power figures). The drop is the block's
own, with ideal supplies at its M8 pin shapes. The specification's limit
is 3% per rail (21 mV at 0.7 V). In a hierarchy the drops of the levels
add, so the slice uses half of the chip's ``VDD`` budget and 44% of its
``VSS`` budget, and the levels above, from the bumps to the slice's M8
pins, have what is left. The worst drop on both rails is at a buffer of
the clock trunk at (174.4, 131.0) um, beside the north edge. The activity
comes from a simulation without cell delays, so glitch power is left out.
SO14 on R14 gave 0.76% and 0.90% at 120.6 mW and SO12 on R12 2.14% and
1.79%; what makes the difference between runs was not read.

Keep-outs and routing layers
----------------------------

Signals are routed on M2 to M7 (``flow/config.mk``), with M1 inside the
cells, and SO21's routing check passes against the sign-off limit of M7 as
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
block, and the top routes over the slice on M9 and above. R21's abstract
obstructs M1 to M8 (and the implant layers) from x 0 to 533.952 um over
the full height, so the 2.16 um strip along the east edge is left open.
Neither the specification nor the flow gives a halo around the slice.

Inside the slice, each SRAM has a halo of 1.08 um on every side where the
rows are cut for taps (``MACRO_ROWS_HALO_X`` and ``_Y``), and its power grid
the same, but no instance halo (``flow/macro_place.tcl``). The channels
between SRAMs are 12, 12, 15 and 18 um wide from each core edge toward the
gap. Cells are kept out of each channel mouth (soft, y 47.92 to 57.92 um in
R13), the rest of a channel is filled to 50% at most (25% beside the gap),
and the top 10 um of the two channels in the east fifth is kept free for
the ECO's probe repeaters (soft, x 459.736 to 471.736 and 505.204 to
517.204 um, y 123.92 to 133.92 um in R13).

Figures that are estimates
--------------------------

The kit's ``fakeram_256x128`` has one typical Liberty view, which the flow,
sign-off and the hand-off models read at SS and at FF alike, with twice the
cell derate (10%) on it. Every figure that includes an SRAM arc is
therefore an estimate:

* slack into and out of the SRAMs: in R21 (``make check_clock``) SRAM
  input hold at FF misses by 11.3 ps (these are SO21's 14 hold misses),
  SRAM input setup at SS passes by 27.7 ps and SRAM output setup at SS by
  99.0 ps. SO21's worst setup path (-52.1 ps, the update queue's drain
  choice to a bank's write word) touches no SRAM;
* the SRAMs' power and the IR drop that follows (96.6 of 119.7 mW,
  VDD 1.52%, VSS 1.31%, SO21);
* any arc of the hand-off Liberty models through an SRAM. Every lookup and
  probe port goes straight to or from a flip-flop beside its pin
  (Specification, Floorplan), so the port arcs include none.

DRC and LVS take the SRAMs as black boxes with their LEF pins (SO21).

Revisions
---------

==========================  ==================================  ==================================
                            ``sf_slice`` (frozen)               ``sf_slice_eco`` (I/O ECO)
==========================  ==================================  ==================================
database                    the flow's routed database (R21)    ``flow/eco_io.tcl`` on the frozen
                                                                routed database (E24 on R21)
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
eco_checks``) and must be equivalent to the frozen final netlist. On R21,
E24 added 156 buffers and resized 43 cells in place, 199 of 82,519
frozen cells (0.24%), and moved none: the 7 resized cells that the
legalization would have moved took their frozen size and place back
(``frozen`` passes in SO21eco). It keeps the 1,993 clock nets' wires and
routes every other net again, so its timing differs from the frozen
revision's on paths that it did not edit (Status). The views here are
E24's.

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
typical SRAM view. In release run 1.0, ``make handoff REVISION=sf_slice``
wrote every view of the frozen revision from R21, and ``make handoff
REVISION=sf_slice_eco`` every view of the ECO revision from E24, both
with the scripts of commit bca4913.

Status
------

Neither revision is signed off. SO21 on R21 ends SIGNOFF OPEN: it passes
equivalence, the bench on RTL and netlist, the comparison with the RTL,
coverage, mutants, crossings, structure, placement, the power grid and
IR drop, routing, DRC, LVS, the constraints and port register skew, and
its three open classes are on the pending list. SO21eco on E24 ends
SIGNOFF OPEN as well: it passes the same checks and ``frozen`` (ports,
clock tree, logic, outline, pin order, pins and placement), and has the
same three classes open:

==================  ====================================  ====================================
class               ``sf_slice`` (SO21)                   ``sf_slice_eco`` (SO21eco)
==================  ====================================  ====================================
setup               -52.1 ps at SS on 40 of 24,408        -150.2 ps at SS on 234 endpoints
                    endpoints (TNS -0.53 ns)              (TNS -6.6 ns)
hold                -11.3 ps at FF on 14 endpoints;       -12.0 ps at FF on 29 endpoints;
                    met at SS and TT                      met at SS and TT
electrical          slew over 320 ps on 269 pins at SS    slew over 320 ps on 286 pins at SS
clocks              clock-pin slew at TT over 60 ps on    the same on 292 pins, worst 165.6 ps
                    293 pins, worst 162.8 ps
clock skew and      149.4 ps and 631.6 ps at SS, 130.1    not measured
insertion (own)     ps and 451.1 ps at FF, against 60
                    and 400 ps (``make check_clock``)
frozen              not applicable                        passes
==================  ====================================  ====================================

The pending list of the sign-off configuration gives each item with its
cause. Until these close, views made from these databases are fit for
floorplanning, power planning and budgeting at the top, not for tape-out.
