Slice integration
=================

The slice is placed as one hard block, ``sf_slice``, in the strip between
the home node (south) and the snoop network (north). It holds 16
``fakeram_256x128`` SRAMs in a row along its north edge, and its logic in
the central gap between bank 1 and bank 2 and in the south band beneath
the SRAMs. The slice is **not signed off** (see Status).

The database described is R14, the latest route, with SO14, the whole
sign-off run on it. R14 is the flow of commit fed7bfc on R13's placement
(R11's floorplan and placement, commit c01c440's clock tree), with the SRAM
clock branches tapped outside every gated tree. The pin positions and the
outline below were read from R13's final database, which R14 shares. The
I/O ECO revision was tried on R12 (E13) and on R14 (E19). Every figure
names its run.

Outline
-------

=====================  ===============================  ==================
figure                 value                            run
=====================  ===============================  ==================
die (um)               (0, 0) to (536.112, 136.080)     R13
core (um)              (2.160, 2.160) to                R13
                       (533.952, 133.920)
die area               72,954.1 um2                     R13, SO13
core area              70,068.9 um2                     R13, SO13
SRAM row (um)          x 2.160 to 533.952,              R13
                       y 49.920 to 133.920
central gap (um)       x 193.1 to 343.1 (150.0 wide)    R13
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

Read from R13's final database (its DEF). R14 has the same pins.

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
R12. E19 on R14 wrote the same pin order.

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
into the central gap (Specification, Clocks, resets and modes). With R14's
extracted parasitics (``make check_clock``):

======  =============================  ========  ==================  ========
corner  clk at the registers           clk skew  ring_clk            ring_clk
        (min, mean, max)                         (min to max)        skew
======  =============================  ========  ==================  ========
SS      535.0, 573.0, 658.5 ps         123.5 ps  147.1 to 165.4 ps   18.4 ps
FF      346.8, 383.8, 468.9 ps         122.1 ps  89.9 to 107.7 ps    17.8 ps
======  =============================  ========  ==================  ========

Both ``clk`` figures fail the clock check's limits of 60 ps of skew and
400 ps of insertion (R14). The port budgets count from the mean arrival at
the slice's registers, so the top must deliver ``clk`` to the pin earlier
than to its own registers by about that mean: 573.0 ps at SS and 383.8 ps
at FF (R14).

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
registers and chains 1 to 15 in bands from south to north. R13 and R14
kept R11's placement and its chains, whose order is in ``scan_chains.tsv``
in the flow's results folder. Each scan flop shifts through its inverting output
(SDFH, QN), so a chain with an odd number of flops returns its input
inverted. Shifting every chain of R14's final database (``make
scan_flush``, 865 shifts) gave:

==========================  ========  ==========  ============
chains                      clock     flops each  at scan_out
==========================  ========  ==========  ============
0                           ring_clk  127         inverted
1, 3, 5, 7, 9, 11, 13       clk       736         true
2, 4, 6, 8, 10, 12, 14, 15  clk       737         inverted
==========================  ========  ==========  ============

That is 11,175 scan flops, every scan flop of the netlist (R14). The flush
is a functional simulation without delays. In SO14 shift setup passes at
every corner, and shift hold misses on the same paths as functional hold:
-68.3 ps at FF on 973 of 35,771 endpoints (worst at a scan input of the
update queue) and -13.3 ps at SS on 9.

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
only the 943 ps bound above. In SO14 the constraints pass, but 32 of the
224 ``clk`` port registers lie outside the skew window that sign-off allows
(47.15 ps from the mean at SS), worst ``u_waycheck.lookup_rsp_data[50]``
54.3 ps late, so their budgets are short by up to 7 ps until the tree is
balanced again. SO13 on R13, with the same tree, kept every port register
inside the window.

The ECO revision's routed port paths (E19 on R14, extracted, ``make eco_ports``) meet at SS: lookup in +54.4 ps, lookup out +218.6 ps, probe in +9.9 ps and probe out +26.4 ps, with FF hold at least +16.7 ps. E13 had measured them on R12's database with the ECO's constraints, worst slack at SS:

=========  ===  ==================  =====================  ================
interface  dir  R12, own pins,      pins moved, after      pin to register
                extracted           global routing (est.)  (um, pins moved)
=========  ===  ==================  =====================  ================
lookup     in   +42.2 ps            +51.7 ps               52.9
lookup     out  +232.7 ps           +205.9 ps              71.7
probe      in   +92.5 ps            +50.4 ps               422.9
probe      out  +245.6 ps           0.0 ps                 384.6
=========  ===  ==================  =====================  ================

FF hold after E13's global routing is at least +25.9 ps in every group.
These are estimates on R12, not a routed result.

Supplies, power and IR drop
---------------------------

``VDD`` and ``VSS`` are pins on M8 straps, 1.6 um wide, that run east to
west across the core from x 2.160 to 533.952 um, one strap of each net
every 10.8 um: 12 ``VDD`` straps centred at y 5.960 to 125.560 um and 13
``VSS`` straps at y 3.360 to 133.760 um (R13). The top joins every strap
from its M9. SO14 measured, on R14:

=====================  ===============  ===============  ============
figure                 value            share of the     left for the
                                        3% on the rail   levels above
=====================  ===============  ===============  ============
power on the workload  120.6 mW
static drop, ``VDD``   0.76% (5.3 mV)   25%              2.24%
static drop, ``VSS``   0.90% (6.3 mV)   30%              2.10%
=====================  ===============  ===============  ============

Of the power, the 16 SRAMs take 96.6 mW and the clock 13.3 mW (SO14). The
drop is the block's own, with ideal supplies at its M8 pin shapes. The
specification's limit is 3% per rail (21 mV at 0.7 V). In a hierarchy the
drops of the levels add, so the slice uses a quarter of the chip's ``VDD``
budget and 30% of its ``VSS`` budget, and the levels above, from the bumps
to the slice's M8 pins, have what is left. The activity comes from a
simulation without cell delays, so glitch power is left out, and the SRAM
power is the fakeram Liberty's plus the 3 mW per macro of the sign-off
configuration. SO12 on R12 gave 2.14% and 1.79% at 120 mW; what makes the
difference was not read.

Keep-outs and routing layers
----------------------------

Signals are routed on M2 to M7 (``flow/config.mk``), with M1 inside the
cells, and SO14's routing check passes against the sign-off limit of M7 as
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
block, and the top routes over the slice on M9 and above. R14's abstract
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

* slack into and out of the SRAMs: in R14 (``make check_clock``) SRAM
  input hold at FF misses by 30.6 ps, SRAM output setup at SS by 91.0 ps,
  and SRAM input setup at SS passes by 74.9 ps. SO14's worst setup path
  (-187.3 ps, R3 to R4) touches no SRAM;
* the SRAMs' power and the IR drop that follows (96.6 of 120.6 mW,
  VDD 0.76%, VSS 0.90%, SO14);
* any arc of the hand-off Liberty models through an SRAM. Every lookup and
  probe port goes straight to or from a flip-flop beside its pin
  (Specification, Floorplan), so the port arcs include none.

DRC and LVS take the SRAMs as black boxes with their LEF pins (SO14).

Revisions
---------

==========================  ==================================  ==================================
                            ``sf_slice`` (frozen)               ``sf_slice_eco`` (I/O ECO)
==========================  ==================================  ==================================
database                    the flow's routed database (R14)    ``flow/eco_io.tcl`` on the frozen
                                                                routed database (E19 on R14)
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
eco_checks``) and must be equivalent to the frozen final netlist. On R12,
E13 added or changed 180 of 83,096 cells (0.22%), and its detailed route
was stopped at 80% of its first pass.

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
typical SRAM view. ``make handoff REVISION=sf_slice`` wrote every view of
the frozen revision from R14 (scripts at commit fed7bfc).

Status
------

The slice is **not signed off**. SO14 on R14 passes equivalence, the bench
on RTL and netlist, the comparison with the RTL, crossings, structure,
placement, the power grid and IR drop, routing, DRC and LVS. The open
classes are:

==================  ==========================================================  ===========
class               figure                                                      run
==================  ==========================================================  ===========
slack               setup -187.3 ps at SS on 1,535 of 24,322 endpoints (TNS     SO14
                    -81.4 ns); hold -68.3 ps at FF on 963 endpoints, -13.3 ps
                    at SS on 9; no repair has run on the routed nets
electrical          slew over 320 ps on 266 pins at SS, worst 492.8 ps          SO14
clocks              clock-pin slew at TT over 60 ps on 64 of 11,183 pins,       SO14
                    worst 119.5 ps; 32 of 224 port registers outside the
                    skew window
clock skew and      123.5 ps skew and 658.5 ps insertion at SS, 122.1 ps and    R14
insertion           468.9 ps at FF, against 60 and 400 ps
==================  ==========================================================  ===========

The pending list of the sign-off configuration gives each item with its
cause. Until these close, views made from this database are fit for
floorplanning, power planning and budgeting at the top, not for tape-out.
