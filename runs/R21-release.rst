Release run (R21, E24, SO21, SO21eco)
=====================================

``make signoff`` from a clean clone of commit bca4913 with an empty build
folder, flow on 8 threads, sign-off runs on 6, from 01:20 to 04:43 (3 hours 23 minutes) in one
invocation. It built the frozen revision to GDS (R21), then ran two jobs
side by side: the frozen revision's sign-off run (SO21), own checks and
views; and the I/O ECO on R21's routed database (E24), the revised
revision's sign-off run (SO21eco), its own checks and views. Every step
below is this one invocation's; nothing was run again by hand.

The RTL is that of commit 7d929d2 (the four drain copies of R19 were
taken out again in 2c8ccb8), and the flow's scripts are those of R20 but
for the sub-makes' ``-j1`` (a4295f7), so R21 repeats R20 (and R18) stage
for stage.

Stage times (R21)
-----------------

=====================  ========  =====================================
stage                  minutes   note
=====================  ========  =====================================
synthesis              2.2
floorplan              2.0       with the repair at the floorplan
global placement       21.0
detailed placement     4.2       with the repair before it
clock tree             16.7
global routing and     24.6      the first repair (eco.tcl), the
its two repairs                  second (grt_timing.tcl), no overflow
detailed routing       28.8      8 threads, peak 18.8 GB
final and GDS          6.0
=====================  ========  =====================================

The flow took 1 hour 46 minutes, from 01:20 to 03:06. The router's
passes are R20's, to the count::

  [INFO DRT-0199]   Number of violations = 23329.
  [INFO DRT-0199]   Number of violations = 3205.
  [INFO DRT-0199]   Number of violations = 2124.
  [INFO DRT-0199]   Number of violations = 41.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.

Frozen revision (SO21)
----------------------

``SIGNOFF OPEN sf_slice (not signed off): 25 passed; open: slack, clocks,
electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
record``, in 37 minutes. Every figure of the report equals SO20's (and
so SO18's): setup at func SS -52.1 ps on 40 of 24,408 endpoints (worst
``u_update_queue.g_bank[0].bank_oldest[4]`` to ``u_bank_0.tag_word[81]``),
FF hold -11.3 ps on 14 endpoints (SRAM data inputs of bank 2), SS hold
+13.7 ps, TT hold +4.7 ps; clock-pin slew at TT 162.8 ps on 293 pins;
slew over 320 ps on 269 pins at SS, 129 at TT, 114 at FF; port register
skew passes; power 119.7 mW (SRAMs 96.6, clock 12.1), IR drop VDD 1.52%
(10.6 mV); mutants 26 of 30 caught; DRC 0 violations on the sampled
windows. The worst path of each mode and corner is as in the R20 record.

Own checks (``make own_checks``): check_floorplan, scan_flush (16 chains,
868 shifts), reset_xcheck and check_vt pass, and each one's bad case fails
as it must. check_clock fails as on R20: clk skew 149.4 ps and insertion
631.6 ps at SS, 130.1 ps and 451.1 ps at FF, and SRAM input hold at FF
-11.3 ps (pending rows ``clock_skew`` and ``clock_insertion``); since it
failed, make did not go on to its bad case. ``make handoff
REVISION=sf_slice`` wrote every view.

I/O ECO on R21 (E24)
--------------------

``flow/eco_io.tcl`` of bca4913 moved the 75 probe pins to x 444.444 to
487.068 um on the north edge in the frozen order, as E21 did, and
repaired the 647 cells and 652 nets of the port cones in two rounds, each
with 60 ps of margin: on placement estimates (155 buffers, 47 cells
resized), and after an incremental global route on its estimates (1
buffer, 11 cells resized). After round 1, the placer moved 7 resized
cells (by 0.05 to 1.19 um, ``input625`` and ``input600`` among them); each
took its frozen size and place back and was barred from sizing in round
2 (``FLW-0959``). In all, 199 of 82,519 frozen cells were added or
changed, none moved (``FLW-0954``, 0.24%). Port paths, worst slack per
group (ps) with the revision's constraints, and the distance from each
pin to its register:

=========  ===  =========  ==========  ==========  ==========  ==========
interface  dir  frozen,    pins moved  round 1,    round 2,    distance
                extracted  (placement  global-     global-     (um)
                           estimates)  routing     routing
                                       estimates   estimates
=========  ===  =========  ==========  ==========  ==========  ==========
lookup     in   +73.3      +39.4       +77.3       +77.3       48.3
lookup     out  +166.6     +184.9      +159.3      +159.3      80.1
probe      in   +62.7      -93.4 (24)  -2.3 (1)    +24.2       406.5
probe      out  +175.3     +59.7       +37.9       +61.3       312.0
=========  ===  =========  ==========  ==========  ==========  ==========

The 472 ps lookup budget leaves +77.3 ps at the lookup input registers
and +159.3 ps at the outputs at global routing. The probe pins stand
406.5 um (inputs) and 312.0 um (outputs) from their registers, and the
move takes 156 buffers. The script then removed the wires of 73,125 nets,
kept the 1,993 clock nets' wires, and routed the rest again: no overflow,
and the router ended without a violation after seven passes (25,183,
2,083, 1,020, 12, 2, 2, 0) in 31 minutes on 8 threads, peak 21.7 GB. E24
ended at 03:56.

SO21eco
-------

``SIGNOFF OPEN sf_slice_eco (not signed off): 26 passed; open: slack,
clocks, electrical; not applicable: antenna, rebuilt, levels, faults,
record``, in 40 minutes (03:56 to 04:36, 6 threads). ``frozen`` passes
every item against R21's routed database: ports, clock tree, logic,
outline, pin order, pins (the 75 probe pins that ``frozen.except``
allows) and placement, with no change. Equivalence with the frozen final
netlist passes, and so do gatesim, rtl, bench, coverage, mutants (26 of
30), DRC (152 of 756 windows), LVS, routing, IR (VDD 1.55%, 10.8 mV; VSS
1.34%), power (119.8 mW), the constraints and port register skew. The
open classes against the frozen revision:

===============================  ==================  ==================
figure                           SO21 (frozen)       SO21eco (E24)
===============================  ==================  ==================
setup at SS                      -52.1 ps on 40      -150.2 ps on 234
                                 (TNS -0.53 ns)      (TNS -6.6 ns)
hold at FF / TT / SS             -11.3 / +4.7 /      -12.0 / +2.2 /
                                 +13.7 ps            +12.6 ps
clock-pin slew at TT             162.8 ps, 293 pins  165.6 ps, 292 pins
clk register skew (figure)       139.2 ps            145.5 ps
slew over 320 ps at SS/TT/FF     269 / 129 / 114     286 / 135 / 116
capacitance                      passes              passes
===============================  ==================  ==================

Against SO20eco (E21), the ECO revision passes ``frozen``, and keeping
the clock wires brings hold, clock slew and capacitance back to about the
frozen revision's. Setup does not come back: the worst path runs from
``u_bank_3.read_select`` through placement buffers ``place23818`` and
``place23817`` into ``u_waycheck.r3_east_data[104]``. In the frozen route
``place23818``'s output net carries 22.3 fF and the stage after it takes
99.3 ps (a probe of R20's final database, the same as R21's); after the
ECO's route the net carries 41.9 fF and the stage takes 199.8 ps
(SO21eco's path). The script routes every signal net again and repairs
only the port cones before that route, so such detours on untouched nets
stay unrepaired (pending row ``sf_slice_eco:slack``).

``make eco_checks``: the instance share (156 of 82,519 frozen instances
added, moved or removed, 0.19%), the probe pins (75 east of 428.890 um)
and the SLVT share (4.66%) pass, and each bad case fails (4.63%, one pin
at x 268.032 um, 39.65%). ``make handoff REVISION=sf_slice_eco`` wrote
every view from E24. ``make signoff`` then reported its steps, all passed
but ``2_own_checks`` (check_clock, above), and exited with an error for
that step.

After the run
-------------

On the release build folder, without changing it:

- ``make eco_ports`` on E24 (extracted, SS setup and FF hold):

  =========  ===  ==============  ==========  ==========
  interface  dir  setup SS        hold FF     distance
  =========  ===  ==============  ==========  ==========
  lookup     in   +86.1 ps        +21.3 ps    48.3 um
  lookup     out  +168.6 ps       +38.8 ps    80.1 um
  probe      in   +28.2 ps        +76.2 ps    406.5 um
  probe      out  +64.2 ps        +117.1 ps   312.0 um
  =========  ===  ==============  ==========  ==========

  Every port group meets its budget; E21's three probe inputs at
  -42.8 ps now read +28.2 ps at worst.
- ``signoff run ... --only drc --seed 2`` passes on R21 (1,464 s) and on
  E24 (1,426 s).

E23, a try of the same ECO script on R20
----------------------------------------

Before the release run, the two-round script ran on R20's database (E23,
identical to R21's). The script file was edited (a comment) while E23
ran, and E23 ended with ``invalid command name "rror"`` after it had
written its routed database and SDC. OpenROAD reads a script file in
pieces as it runs it: a test that prepends a line to a running script
saw a line run twice. E23's counts (cells, router passes) and the
figures of a partial sign-off on it equal E24's, but E23 is not used as
a figure's source. The release clone's files were not touched while the
release run went on.
