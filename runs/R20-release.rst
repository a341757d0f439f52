Release run (R20, E21, SO20, SO20eco)
=====================================

``make signoff`` from a clean clone of commit bea659c with an empty build
folder, flow on 8 threads, sign-off runs on 6. It built the frozen
revision to GDS (R20), then ran two jobs side by side: the frozen
revision's sign-off run (SO20), own checks and views, and the I/O ECO on
R20's routed database (E21) followed by the revised revision's sign-off
(SO20eco), own checks and views.

Stage times (R20)
-----------------

=====================  ========  =====================================
stage                  minutes   note
=====================  ========  =====================================
synthesis              1.9
floorplan              1.1       with the repair at the floorplan
global placement       20.2
detailed placement     3.5
clock tree             18.7
global routing and     27        the first repair (eco.tcl), the
its two repairs                  second (grt_timing.tcl), no overflow
detailed routing       31.6      8 threads, 19.1 GB
final and GDS          about 7
=====================  ========  =====================================

The flow took 1 hour 54 minutes from 19:45 to 21:39 (R18's router pass
took 59.2 minutes on a busier machine; this one 31.6). R20 repeats R18
stage for stage: the same repair counts at global routing (1,315
resized, 1,213 of them Vt swaps, 302 delay cells; setup +10.8 ps and FF
hold -4.1 ps after the second repair) and the same router passes::

  [INFO DRT-0199]   Number of violations = 23329.
  [INFO DRT-0199]   Number of violations = 3205.
  [INFO DRT-0199]   Number of violations = 2124.
  [INFO DRT-0199]   Number of violations = 41.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.

Frozen revision (SO20)
----------------------

``SIGNOFF OPEN sf_slice (not signed off): 25 passed; open: slack, clocks,
electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
record``, in 41 minutes. Every figure equals SO18's. The worst path of
each mode and corner (the check's own lines):

=============  ==========  ===================================================
mode, corner   slack (ps)  path
=============  ==========  ===================================================
func SS setup  -52.1       ``u_update_queue.g_bank[0].bank_oldest[4]`` to
                           ``u_bank_0.tag_word[81]``; 40 of 24,408 miss
func TT setup  +185.4      the same path
func FF setup  +260.8      ``probe_req_credit`` to
                           ``u_probe_egress.credit_returned``
func SS hold   +13.7       ``u_waycheck.r4_operation[23]`` to
                           ``u_waycheck.r3_operation[3]/SI``
func TT hold   +4.7        ``u_probe_egress.queue[14][0]`` to
                           ``queue[11][1]/SI``
func FF hold   -11.3       ``u_bank_2.tag_word[16]`` to
                           ``u_bank_2.g_tag[1].u_tag.u_macro/wd_in[16]``;
                           14 of 24,406 miss
shift SS setup +618.9      ``u_ring_node.request_address[4]`` to
                           ``u_registers.acknowledge_data[7]``
shift FF hold  -11.3       as func FF hold; 14 of 35,900 miss
=============  ==========  ===================================================

Clock-pin slew at TT is over 60 ps on 293 of 11,226 pins (worst 162.8 ps
at ``u_bank_1.tag_word[36]/CLK``); port register skew passes at every
corner (worst 41.3 ps against 47.15 ps). Slew is over 320 ps on 269 pins
at SS, 129 at TT and 114 at FF (worst 481.2 ps at
``u_waycheck.r3_east_data[286]/D``); capacitance passes. Power on the
workload 119.7 mW (SRAMs 96.6, clock 12.1); IR drop VDD 1.52% (10.6 mV),
VSS 1.31%. Check times: rtl 2,442 s, mutants 2,234 s (26 of 30 caught),
DRC 2,220 s, routing 1,667 s, gatesim 1,651 s, clocks 1,037 s.

Own checks (``make own_checks``): check_floorplan, scan_flush (16 chains,
868 shifts), reset_xcheck and check_vt (SLVT 4.59%) pass, and each bad
case fails as it must. check_clock fails, as it did on R18: clk skew
149.4 ps and insertion 631.6 ps at SS, 130.1 ps and 451.1 ps at FF, and
SRAM input hold at FF -11.3 ps (pending rows ``clock_skew`` and
``clock_insertion``). Since check_clock failed, make did not go on to its
bad case in this run. ``make handoff REVISION=sf_slice`` wrote every view.

The ECO's GDS step and the second invocation
--------------------------------------------

E21 routed in 46 minutes, and then its GDS step failed::

  ERROR: RuntimeError: Unable to open file: .../sf_slice/eco//6_final.def (errno=2) in Layout.read

``make -j2 signoff_frozen signoff_revised`` passes its job server to every
sub-make, and ``eco/eco.mk`` names two of the flow's goals in one call
(``do-6_report do-gds``), so the GDS step ran before the final report had
written the DEF. E19 and E20 ran ``make eco_io`` alone, in order. The
flow's calls name goals the same way (``do-finish do-gds``), and ran in
order here only because ``make signoff`` builds the frozen revision
before it starts its two jobs. Commit a4295f7 runs every sub-make of the
flow with ``-j1``. ``make -j2 signoff_revised`` in the same build folder,
on that commit, then wrote E21's final report and GDS from its routed
database, in order, and ran SO20eco, the ECO's own checks and its views.
The failed first attempt's SO20eco and eco_checks, which found no
database, are left out of ``runs/signoff.csv``, which the second attempt
wrote again.

I/O ECO on R20 (E21)
--------------------

``flow/eco_io.tcl`` moved the 75 probe pins to x 444.444 to 487.068 um on
the north edge, in the frozen order, and repaired the 647 cells and 652
nets of the port cones: 155 buffers added and 12 cells resized, one of them
moved (``FLW-0954``: 167 of 82,519 frozen cells, 0.20%). Port paths, worst
slack per group (ps) with the revision's constraints, and the distance from
each pin to its register:

=========  ===  ============  ===============  ==============  ==========
interface  dir  frozen,       pins moved,      after global    distance
                extracted     estimates        route, est.     (um)
=========  ===  ============  ===============  ==============  ==========
lookup     in   +73.3         +39.4            +60.5           48.3
lookup     out  +166.6        +184.9           +159.3          80.1
probe      in   +62.7         -93.4 (24)       +3.6            406.5
probe      out  +175.3        +59.7            +25.3           312.0
=========  ===  ============  ===============  ==============  ==========

The 472 ps lookup budget leaves +60.5 ps at the lookup input registers and
+159.3 ps at the outputs at global routing. The probe pins stand 406.5 um
(inputs) and 312.0 um (outputs) from their registers, and the move needs
the 155 buffers. The script then removed the wires of 75,161 nets and
routed them all again: no overflow, and the router ended without a
violation after seven passes (23,191, 3,293, 2,168, 38, 7, 7, 0) in 34
minutes on 8 threads at 21.8 GB.

SO20eco
-------

``SIGNOFF FAIL sf_slice_eco (not signed off): 25 passed; failed: frozen;
open: slack, clocks, electrical``, in 43 minutes (second invocation, 6
threads). Equivalence with the frozen final netlist passes (11,226
registers, 148 outputs, 2,224 SRAM inputs), and so do gatesim, rtl, DRC
(152 of 756 windows, one seed), LVS, routing, IR (VDD 1.53%), power
(119.8 mW), the constraints and port register skew. ``frozen`` keeps
ports, clock tree, logic, outline, pin order and pins, but not placement::

  fail placement: 1 changes: input625 (was 276.804 133.38 R0, is 275.67 133.38 R0)

``input625`` is the input buffer of a probe port, resized by the port
repair and moved by the legalization after it, which locks only the cells
that the repair did not touch. The requirements allow the move (it is one
of the 156 instances that ``make eco_checks`` counts, 0.19%), but the
revision's ``keep`` includes ``placement``, so the script must legalize
resized cells in place. That is not written yet.

The three open classes are all worse than the frozen revision's:

===============================  ==================  ==================
figure                           SO20 (frozen)       SO20eco (E21)
===============================  ==================  ==================
setup at SS                      -52.1 ps on 40      -160.4 ps on 297
hold at FF / TT / SS             -11.3 / +4.7 /      -106.5 / -88.2 /
                                 +13.7 ps            -58.8 ps
clock-pin slew at TT             162.8 ps, 293 pins  329.4 ps, 372 pins
clk register skew (figure)       139.2 ps            215.3 ps
slew over 320 ps at SS           269 pins            417 pins
capacitance                      passes              23.73 fF on one pin
===============================  ==================  ==================

The worst setup path runs from ``u_bank_3.read_select`` to
``u_waycheck.r3_east_data[122]``, and the worst hold paths are scan
inputs of the update queue's entries (``presence_word`` QN to SI). The
ECO changed no clock cell (``clock_tree`` passes), so the clock's rise in
skew and slew comes from wires: the script removes the wires of every
net, the 1,993 clock nets too, and routes them all again, and it repairs
nothing after that route. E22 below tests the clock part of that.

``make eco_checks``: the instance share (0.19%), the probe pins (75 east
of 428.890 um) and the SLVT share (4.59%) pass, and each bad case fails.
``make eco_ports`` after the run, on the extracted E21:

=========  ===  ==============  ==========  ==========
interface  dir  setup SS        hold FF     distance
=========  ===  ==============  ==========  ==========
lookup     in   +64.5 ps        +32.5 ps    48.3 um
lookup     out  +182.9 ps       +36.9 ps    80.1 um
probe      in   -42.8 ps (3)    +96.4 ps    406.5 um
probe      out  +81.1 ps        +120.1 ps   312.0 um
=========  ===  ==============  ==========  ==========

Three probe inputs miss by up to 42.8 ps: the repair before the route
aimed at no margin and read +3.6 ps at global routing.

``make handoff REVISION=sf_slice_eco`` wrote every view of the revision
from E21.

DRC with a second draw
----------------------

``signoff run ... --only drc --seed 2`` on R20 and on E21, after the run
(152 other windows each, 46 minutes): both pass, with 113,855 and 114,749
markers in rules that stock blocks break too.

E22: the ECO with the clock wires kept (after the release run)
--------------------------------------------------------------

The clock tree's cells are frozen, so SO20eco's worse clock slew and hold
pointed at the clock nets' wires, which ``flow/eco_io.tcl`` removed and
routed again with every other net. E22 is the same ECO on R20's routed
database (``make eco_io`` with the work folder on R20, 8 threads) with the
1,993 clock nets' wires kept and the other 73,168 nets routed again. The
repair and pin move were the same as E21's (155 buffers, 12 resized, the
same cell moved). The router ended without a violation after seven passes
(25,441, 2,185, 997, 17, 2, 2, 0) in 31 minutes, with no DRT-1231. Then
``signoff run signoff/sf_slice_eco.toml -D work=... --only
frozen,slack,clocks,electrical`` and ``make eco_ports``:

===============================  ==================  ==================  ==================
figure                           SO20 (frozen)       SO20eco (E21)       E22
===============================  ==================  ==================  ==================
setup at SS                      -52.1 ps on 40      -160.4 ps on 297    -165.8 ps on 323
hold at FF                       -11.3 ps on 14      -106.5 ps on 295    -7.4 ps on 24
hold at TT and SS                met                 -88.2, -58.8 ps     met
clock-pin slew at TT             162.8 ps, 293 pins  329.4 ps, 372 pins  162.7 ps, 289 pins
slew over 320 ps at SS           269 pins            417 pins            368 pins
capacitance                      passes              23.73 fF, one pin   passes
probe in, setup at SS            (own pins)          -42.8 ps (3)        -36.8 ps (3)
frozen                           not applicable      placement fails     placement fails
===============================  ==================  ==================  ==================

Keeping the clock wires gives back the frozen revision's clock slew and
removes the hold misses that the ECO made (FF hold -7.4 ps, on R3's scan
inputs). Setup stays as E21's: its worst path, ``u_bank_3.read_select`` to
``u_waycheck.r3_east_data[55]``, crosses from bank 3 into the gap on wires
that the full route chose again, and the ECO repairs nothing after its
route. ``flow/eco_io.tcl`` keeps the clock wires from the commit of this
section on; the release's ECO figures above are E21's. Still
to do in the script: legalize resized cells in place (``frozen``), a
setup repair after the route within the 3% rule, and margin on the probe
input repair.

