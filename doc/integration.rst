Slice integration
=================

The slice is placed as one hard block, ``sf_slice``, in the strip between
the home node (south) and the snoop network (north). It contains 16
``fakeram_256x128`` SRAMs in a row along its north edge and the logic in the
central gap and the south band beneath them. Every figure on this page was
read from run R6's final database or from the runs named beside it. R6 is
the first routed database, with one detailed-routing pass, and the whole
sign-off run on it (SO6) ended SIGNOFF FAIL, so the slice is **not signed
off**. Its open items are listed under Status.

Two revisions are delivered. The frozen revision (``sf_slice``) is the
flow's database from the committed RTL. The I/O ECO revision
(``sf_slice_eco``) is made from it by an ECO on the routed database, for a
top level with a larger lookup budget and the probe pins at the east end of
the north edge. Both have the same ports and the same cell name, so the top
loads the views of exactly one of them.

R6 was built from the RTL of commit 0d65e08 and the floorplan of that time.
The RTL, the floorplan and the constraints have changed since (see the
specification), so the next routed database will differ from R6 in its
outline, pin positions, scan chains and timing. Its own figures then come
from ``make handoff`` (see Views).

Outline
-------

=====================  =============================  ========================
figure                 value                          source
=====================  =============================  ========================
die (um)               (0, 0) to (542.592, 138.240)   R6 final database
core (um)              (2.160, 2.160) to              R6 final database
                       (540.432, 136.080)
die area               75,007.9 um2                   SO6
=====================  =============================  ========================

The core is 538.272 x 133.920 um, inside a margin of 2.16 um on every side.
The SRAMs stand against the north core edge. The block's origin is its lower
left corner, with the home node side to the south. R6's die is over the
specification's 73,000 um2. The committed floorplan sizes the core for
9,760 um2 of cells (``flow/config.mk``), which gives a die of 72,954 um2 with
the same height rule and margin.

Pins
----

Every signal pin touches the die edge. North and south pins are 0.024 x
0.192 um rectangles on M5, west pins 0.192 x 0.024 um on M4, each on its
layer's 48 nm track grid. The east edge has no pin. A position below is the
centre of a pin along its edge, counted from the die origin.

Frozen revision
~~~~~~~~~~~~~~~

Read from R6's final database. West pins run from south to north, north and
south pins from west to east.

=====  ============================================  =======  =====  ====================  =====
edge   ports, in edge order                          dir      layer  first to last (um)    pitch
=====  ============================================  =======  =====  ====================  =====
west   ``ring_in_valid``, ``ring_in_data[0]`` to     in       M4     y 16.380 to 31.740    0.96
       ``[15]``
west   ``ring_out_valid``, ``ring_out_data[0]`` to   out      M4     y 32.700 to 48.060    0.96
       ``[15]``
west   ``ring_clk``, ``ring_rst_n``, ``clk``,        in       M4     y 49.020 to 52.860    0.96
       ``rst_n``, ``scan_en``
west   ``scan_in[0]``, ``scan_out[0]``,              in, out  M4     y 53.820 to 83.580    0.96
       ``scan_in[1]``, ... ``scan_out[15]``
south  ``lookup_req_valid``, ``lookup_req_ready``    in, out  M5     x 236.172, 236.748    0.576
south  ``lookup_req_data[0]`` to ``[55]``            in       M5     x 237.324 to 269.004  0.576
south  ``lookup_rsp_valid``                          out      M5     x 269.580             0.576
south  ``lookup_rsp_data[0]`` to ``[63]``            out      M5     x 270.156 to 306.444  0.576
north  ``probe_req_valid``                           out      M5     x 249.996             0.576
north  ``probe_req_data[0]`` to ``[47]``             out      M5     x 250.572 to 277.644  0.576
north  ``probe_req_credit``, ``probe_rsp_valid``     in       M5     x 278.220, 278.796    0.576
north  ``probe_rsp_data[0]`` to ``[23]``             in       M5     x 279.372 to 292.620  0.576
=====  ============================================  =======  =====  ====================  =====

That is 71 pins on the west edge, 123 on the south edge and 75 on the north
edge. ``clk`` is at y 50.940 um.

ECO revision
~~~~~~~~~~~~

The ECO revision keeps the west and south pins of the frozen revision and
moves the 75 probe pins from the middle of the north edge into its east
fifth, east of x 434.1 um (four fifths of the die width). ``flow/eco_io.tcl``
places them on M5 at the same 0.576 um pitch and in the same order as in the
frozen revision, centred on the westmost channel top that the floorplan
keeps free there for their repeaters. It writes the order to
``probe_pin_order.tsv`` in the revision's results folder
(``build/flow/results/asap7/sf_slice/eco/``), one row a pin with its order,
port, direction, centre and layer. The north-edge rows of this revision are
generated from that file, and ``make handoff`` writes every pin of either
revision, in edge order, to ``REVISION.pins.tsv`` (see Views). The ECO
revision had not been built when this page was written, so no position of
it is given here.

Clocks and resets
-----------------

==============  ============================  ===================================================
pin             kind                          reaches
==============  ============================  ===================================================
``clk``         clock, 943 ps                 everything but the ring node, the SRAM clocks too
``ring_clk``    clock, 10 ns, asynchronous    the register ring node only
``rst_n``       reset, active low             the ``clk`` domain, through ``reset_sync``
``ring_rst_n``  reset, active low             the ``ring_clk`` domain, through ``reset_sync``
==============  ============================  ===================================================

Both clocks have 28 ps of setup and 8 ps of hold uncertainty in every mode.
The two clock domains cross only through the register ring's
synchronizers, so the top needs no relation between the two clocks.

The ``clk`` tree starts at the west pin and reaches the tree's root in the
central gap 160 to 180 ps later. The port budgets below count from the
clock's mean arrival at the slice's registers, so the top must deliver
``clk`` to the pin earlier than to its own registers by about the slice's
insertion delay. With extracted parasitics (run R6, ``make check_clock``):

=======  ==============  =============  ==================
corner   clk insertion   clk skew       ring_clk skew
=======  ==============  =============  ==================
SS       587.2 ps        127.0 ps       44.3 ps
FF       405.4 ps        105.3 ps       40.1 ps
=======  ==============  =============  ==================

The Liberty models give the clock tree as seen from the pin without an
outside driver. In the views written from R6's database (``make handoff``),
the rising ``clk`` tree is 394.6 to 533.9 ps at SS and 269.6 to 377.1 ps at
FF, and the ``ring_clk`` tree 133.1 to 179.8 ps at SS and 89.6 to 130.5 ps
at FF.

Either reset may be asserted at any time, alone or with the other, and no
order between them is required. Each takes effect within two cycles of its
own clock and is released on that clock two cycles after the pin rises, so
both clocks must run while a reset is released. After ``rst_n`` rises, the
slice sweeps its SRAMs for 256 cycles with ``lookup_req_ready`` at 0,
answers with error the register accesses that reach it in the first 16
cycles, and sends no probe until ``DRAIN`` cycles (reset value 1024) have
passed. The snoop network's credit
state must be reset with ``rst_n``, and the agents' caches reset or flushed
with it. The slice interface page (Reset) gives the rest.

Scan
----

There are 16 scan chains, each from ``scan_in[i]`` to ``scan_out[i]`` and
each inside one clock domain, so no lockup latch is needed. ``scan_en`` at 1
shifts every chain and also enables every clock gate. In functional mode it
must be held at 0. Shift runs at 100 MHz on both clocks. The chains were
stitched by location after global placement (``flow/scan_stitch.tcl``),
chain 0 over the ``ring_clk`` registers and chains 1 to 15 in bands from
south to north over the ``clk`` registers. The order of every chain is in
``scan_chains.tsv`` in the flow's results folder.

Each scan flop shifts through its inverting output (SDFH, QN), so a chain
with an odd number of flops returns its input inverted. Shifting every chain
of R6's final database (``make scan_flush``, with SO6) gave:

======================  =====  ==========  ============
chains                  clock  flops each  at scan_out
======================  =====  ==========  ============
0                       ring   127         inverted
1, 2, 4, 6, 8, 10, 12,  clk    699         inverted
14
3, 5, 7, 9, 11, 13, 15  clk    700         true
======================  =====  ==========  ============

That is 10,619 scan flops. In SO6, ``scan_in[14]`` to the head of its chain
missed hold at FF by 9.6 ps, and ``scan_out[0]``, ``[9]``, ``[10]``,
``[11]`` and ``[14]`` left from a register with no buffer. The flow now
puts a buffer at every scan port and starts and ends every chain at the
middle of the die, so a rebuilt database has other chains.

Port budgets
------------

An input delay is the part of the period that the outside uses up to the
pin, and an output delay the part that it needs after the pin. Both count
from the mean clock arrival at the slice's registers, and the SDC gives them
against the clock pin of the register nearest that mean
(``-reference_pin``). Every
minimum delay is 0. Every input is driven by ``BUFx4_ASAP7_75t_R`` and
every output drives 5 fF.

=========================================  =========  ==================  ==================
ports                                      clock      frozen revision     ECO revision
=========================================  =========  ==================  ==================
``lookup_*``, in and out                   clk        40%, 377.2 ps       50%, 471.5 ps
``probe_*``, in and out                    clk        45%, 424.35 ps      45%, 424.35 ps
``ring_in_*``, ``ring_out_*``              ring_clk   50%, 5 ns           50%, 5 ns
``scan_in[0]``, ``scan_out[0]``, func      ring_clk   10%, 1 ns           10%, 1 ns
``scan_in[1:15]``, ``scan_out[1:15]``,     clk        10%, 94.3 ps        10%, 94.3 ps
func
every port in shift mode                   both       50%, 5 ns           50%, 5 ns
=========================================  =========  ==================  ==================

The scan ports get a nominal 10% in functional mode, where they carry
nothing, so only the shift budget binds. In shift mode ``scan_en`` is a
clocked input like ``scan_in``, with its delay against ``clk``, and the
``ring_clk`` registers time it against their own edge. ``rst_n`` and
``ring_rst_n`` are asynchronous inputs in both modes, bounded to 943 ps from
the pin without clock latency and with no hold check.

In SO6 the ``clk`` port registers spread by 69.3 ps at SS against the 47.2 ps
that sign-off allows, on 3 of 226 registers (bank 0's tag write enable and
presence word, at the west end of the tree).

Supplies, power and IR drop
---------------------------

``VDD`` and ``VSS`` are pins on M8 straps, 1.6 um wide, that run across the
core from x 2.160 to 540.432 um. Each net has a strap every 10.8 um, with
12 ``VDD`` straps centred at y 6.76 to 125.56 um and 13 ``VSS`` straps at
y 4.16 to 133.76 um (R6 final database). M8 is horizontal, so the top joins
them from M9 straps across the block.

At TT (0.7 V) on the testbench's workload run, SO6 gives:

=======================================  ==============
figure                                   value
=======================================  ==============
power                                    116.8 mW
of which the 16 SRAMs                    96.5 mW
of which the clock network               8.2 mW
of which leakage                         2.1 mW
supply current at 0.7 V                  167 mA
static drop, VDD                         0.94% (6.61 mV)
static drop, VSS                         0.79% (5.56 mV)
=======================================  ==============

The SRAM figure is the fakeram Liberty's own 48.5 mW plus the 3 mW per
macro (48 mW) that the specification assumes and the sign-off configuration
adds on top. The activity comes from a zero-delay simulation, so glitch
power is left out. The drop is the block's own, with the supply held at
every M8 pin. In a hierarchy the drops of the levels add, so the 3% limit
on each rail is shared. The slice uses 31% of
it on ``VDD`` and 26% on ``VSS``, which leaves 2.06% (14.4 mV) and 2.21%
(15.4 mV) for the levels above, from the bumps to the slice's M8 pins.

Keep-outs and routing layers
----------------------------

Signals use M1 to M7, and nothing of the slice is above M7 except the
supply straps (SO6, routing). The power grid (``flow/pdn.tcl``) uses these
layers:

=====  ============================  ========  ========
layer  shape                         width     pitch
=====  ============================  ========  ========
M1     rails along the rows          0.018 um  0.54 um
M2     rails along the rows          0.018 um  0.54 um
M5     straps over the whole core    0.12 um   5.4 um
M6     straps over the whole core    0.288 um  5.4 um
M7     straps                        0.544 um  10.8 um
M8     straps, the supply pins       1.6 um    10.8 um
=====  ============================  ========  ========

The LEF abstract obstructs M1 to M8 over x 0 to 540.432 um and y 0 to
138.240 um, the bounding box of the slice's shapes, so the top routes over
the slice on M9 alone. The east strip of 2.16 um inside the die has no
shape. Neither the abstract nor the specification gives a halo around the
slice.

Figures that are estimates
--------------------------

The kit's ``fakeram_256x128`` has one typical Liberty view, which the flow
and sign-off read at SS and at FF alike, with twice the cell derate (10%)
on it. Every figure that includes an SRAM arc is therefore an estimate:
setup and hold slack on paths into and out of the SRAMs at SS and FF, hold
at the SRAM inputs (+2.1 ps at FF, R6), and the power of the SRAMs with the
IR drop that follows from it. Every lookup and probe port goes straight to
or from a flip-flop beside its pin (specification, Floorplan), so the
Liberty models' arcs of those ports include no SRAM arc.

Status
------

The views are made from a database that fails sign-off. From SO6 and SO6b:

==================  ==========================================================
check               figure
==================  ==========================================================
routing, drc, lvs   31,530 router violations after one pass, 91% of them in
                    the central gap, 1,930 DRC markers on 154 of 770
                    windows, 1,093 shorts in the GDS
setup, func         -110.3 ps at SS on 1,062 endpoints (TNS -21.7 ns)
setup, shift        -56.3 ps at SS on 46 ``scan_en`` paths (SO6b, with
                    ``scan_en`` then bounded as an asynchronous input)
hold                -9.6 ps at FF, ``scan_in[14]``
clocks              port register skew above, clock slew 163 ps at TT on
                    107 pins against 60 ps
electrical          slew over 320 ps on 80 pins at SS, five scan outputs
                    without a buffer
==================  ==========================================================

The views are fit for floorplanning, power planning and budgeting at the
top, not for tape-out.

Revisions
---------

==============================  ================================  ================================
                                ``sf_slice`` (frozen)             ``sf_slice_eco`` (I/O ECO)
==============================  ================================  ================================
database                        the flow's, from the frozen RTL   ECO on the frozen routed database
lookup budget                   40%                               50%
probe pins                      middle of the north edge          east fifth of the north edge
functional SDC                  ``flow/sf_slice.func.sdc``        ``eco/sf_slice_eco.func.sdc``
shift SDC                       ``flow/sf_slice.shift.sdc``       ``flow/sf_slice.shift.sdc``
Liberty library names           ``sf_slice_ss``, ``sf_slice_ff``  ``sf_slice_eco_ss``,
                                                                  ``sf_slice_eco_ff``
==============================  ================================  ================================

The ECO revision keeps the clock tree, adds or moves at most 3% of the
instances, and must match the frozen netlist. It has not been built yet, so
no figure on this page belongs to it. The top picks the revision that fits
its own floorplan and budgets. If the home node keeps the probe pins in the
middle of the north edge and a 40% lookup budget, it takes ``sf_slice``,
and if it moves them to the east fifth with a 50% lookup budget, it takes
``sf_slice_eco``. The cell is ``sf_slice`` in both, so the top's netlist is
the same either way, and the library names tell which revision is loaded.

Views
-----

``make handoff REVISION=sf_slice`` or ``REVISION=sf_slice_eco`` writes the
views of one revision to ``build/handoff/REVISION/``, emptying it first.
The frozen revision is read from ``build/flow/results/asap7/sf_slice/base/``
and the ECO revision from ``ECO_RESULTS`` (default
``build/flow/results/asap7/sf_slice/eco/``). The target never runs the flow.
A missing database, GDS or SDC fails it with the file's name, as does any
view that is not written. ``MANIFEST`` lists each view with what it was made
from and its corner.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - view
   * - ``REVISION.gds``
     - the final GDS, copied (the SRAM cells are empty, since the kit's
       fakeram has a LEF and Liberty view only)
   * - ``REVISION.lef``
     - abstract with pins and obstructions
   * - ``REVISION.v``
     - netlist for timing, equivalence and simulation, without taps, decaps
       and fillers
   * - ``REVISION.pg.v``
     - netlist of every cell with ``VDD`` and ``VSS``, for the top's LVS and
       supply checks
   * - ``REVISION.pins.tsv``
     - every signal pin in edge order, with its direction, layer and centre,
       read from the final database
   * - ``REVISION_ss.spef``
     - parasitics extracted from the final database
   * - ``REVISION_ff.spef``
     - the same file, since the kit has one set of extraction rules and the
       corners differ only in Liberty
   * - ``REVISION_func.sdc``, ``REVISION_shift.sdc``
     - each mode's SDC as read on the final database at both corners,
       written out whole with no sourced file
   * - ``REVISION_ss.lib``, ``REVISION_ff.lib``
     - functional-mode timing models, each written in a session with that
       corner alone

The SDC's port delays name a register clock pin inside the slice, so for
flat timing at the top that pin takes the slice instance's path. The
Liberty models are written from the functional SDC without its
``set_driving_cell``, because the models would otherwise carry the outside
driver in every arc, and the top times its own drivers. ``scan_en`` has no
arc in them (held at 0), and neither have ``lookup_req_data[1:0]``, the
slice bits that the slice does not read.

On R6's database the target took 12 to 15 minutes on 2 threads, with at
most 2.8 GB, and wrote:

====================  =========  ==============================================
view                  size       contents
====================  =========  ==============================================
GDS                   142.3 MB   top cell ``sf_slice``, 193 cells
LEF                   45.8 kB    271 pins (269 signal, ``VDD``, ``VSS``),
                                 obstructions on M1 to M8
netlist               9.8 MB     70,735 instances, 16 of them SRAMs
netlist with          24.3 MB    258,860 instances
supplies
pin table             12.9 kB    269 pins
SPEF, each corner     172.3 MB   72,141 nets
SDC, each mode        1.6 MB     the crossing bounds list every register
Liberty, each corner  233 kB     271 pins, 118 setup, 114 hold and 148 clock
                                 to output arcs
====================  =========  ==============================================

With 5.76 fF on the pin, ``lookup_rsp_data[0]`` rises 631.2 ps after
``clk`` at SS and 384.8 ps after it at FF, counted from the ``clk`` pin
with the slice's clock tree included.
