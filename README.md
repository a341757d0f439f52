# Hepatica-SF snoop-filter slice

`sf_slice` is one of four address-interleaved slices of an application
processor's snoop filter. It records which of six agents (four CPU clusters,
GPU, NPU) may hold each line, answers one lookup per cycle from the home-node
pipeline, and runs a background walker that probes recorded sharers and clears
the presence that silent clean evictions leave stale. It is built in ASAP7 at
943 ps (1.06 GHz) at SS 0.63 V 100 C, flat, with 16 `fakeram_256x128` macros
(12 ways) in a 4:1 strip between the home node (south) and the snoop network
(north).

![Routed slice](doc/images/final.png)

The picture is the routed slice of run R23 (`make route_image`), on the
RTL of ee9c9f5: the 16
SRAMs along the north edge, the logic in the central gap between bank 1
and bank 2 and in the south band below it, and the long horizontal wires
over the SRAMs to the outer banks.

The specification is `doc/spec.rst`, everything seen at the ports and
registers is `doc/interface.rst`, the review table is
`doc/design_review.rst`, and the notes for the team that places the slice
are `doc/integration.rst`.

## Status

The design is **not signed off**: neither revision reaches SIGNOFF PASS.

| revision | database | sign-off run | verdict |
|---|---|---|---|
| `sf_slice` (frozen) | R23, routed with no violation | SO23 | **SIGNOFF FAIL** as run (25 checks pass, setup among them at +0.02 ps at SS), since its pending rows for hold at SS had nothing under them; with those rows taken off, slack, clocks and electrical read OPEN (`--only slack,clocks,electrical`, SO23k) |
| `sf_slice_eco` (I/O ECO) | E28, the I/O ECO on R23's routed database, routed with no violation | SO23eco | **SIGNOFF FAIL** as run (25 checks pass, equivalence against the frozen netlist among them): `frozen` fails on one frozen cell that the ECO's legalization moved by 0.162 um (mended in the script at commit cc37a27), and slack on its pending rows for hold at SS, which had nothing under them; with the rows now on the list, slack, clocks, electrical and frozen read OPEN (`--only`, SO23ecok) |

Both revisions are of the RTL of commit ee9c9f5, laid out by one `make
signoff` from a clean clone of commit 4efc41c (`runs/R23-flow.rst`): R23
is its frozen revision and SO23 that revision's `signoff` run, E28 the
I/O ECO on R23's routed database and SO23eco its `signoff` run, with the
own checks of both and the hand-off views of both. The run was stopped
once, during its first sign-off steps, and resumed in the same clone and
build folder: make found the frozen revision final, ran its sign-off
whole and built the I/O ECO from its first stage.

The flow has changed since commit 4efc41c. One `make signoff` from a
clean checkout of 6ace71d (R25, its I/O ECO E29, `runs/R25-hold-ss.rst`)
fails on two items of the I/O ECO revision that SO23eco met, hold at SS
in func and in shift (-9.0 ps on 5 endpoints, SO25eco), and these stand
in the pending list. No other figure of that run was read, so the other
figures in this file are R23's and E28's. The flow has changed again
since 6ace71d: every hold repair now judges SS, TT and FF, and hold is
read again after every route or swap that follows a repair (How the
layout is built, below). R26, a `make signoff` of this flow
(`runs/R26-flow.rst`), reached its frozen final database with setup
+0.03 ps at SS and hold at SS, TT and FF met in the flow's own extracted
reads; a `signoff` run of slack alone on it (SO26k) met setup and hold
in func at every corner and missed hold in shift at FF by 7.5 ps on one
scan-enable path, which the hold stage now times. No full sign-off run
of this flow has been read yet.

What stays open on the frozen revision (SO23):

- hold at FF -19.7 ps on 82 endpoints and at TT -11.6 ps on 2, the same
  endpoints in shift (met at SS): the flow of 4efc41c had no hold repair
  after the router, and its hold chains at global routing took only
  endpoints already negative;
- 38 clock pins over 60 ps of slew at TT, worst 144.6 ps, on five leaf
  nets narrower than the split's 60 um;
- 121 pins over 320 ps of slew at SS (44 at TT, 52 at FF), worst
  470.1 ps, on horizontal wires of 128 to 150 um with one or two loads,
  driven by BUFx2 and BUFx3;
- the own check of clock skew and insertion (`clock_skew`,
  `clock_insertion`): 154.5 ps and 708.5 ps at SS, 129.8 ps and 490.9 ps
  at FF, and SRAM input hold at FF -19.7 ps.

What the I/O ECO revision adds (E28, SO23eco):

- one frozen cell moved (`input610`, 0.162 um), which the locked
  `frozen` table does not allow, though the requirements allow moves up
  to 3% of instances;
- setup at SS -4.2 ps on 1 endpoint, an R3-to-R4 path whose launching
  register drives its rerouted net with 358.8 ps of slew, after the
  Vt-swap stage on the ECO's route;
- hold at FF -17.2 ps on 104 endpoints and at TT -9.4 ps on 2, the frozen
  revision's misses after the ECO's route, which repairs only the port
  paths;
- on the flow of 6ace71d, hold at SS -9.0 ps on 5 endpoints (E29,
  SO25eco), SRAM read words into R3 registers: the SRAM model's
  clock-to-output is the same at every corner while the clock to R3 is
  slower at SS, that flow's hold repairs after the ECO's route read the
  fast corner alone, and its hold stage's own route of every net, clock
  nets too, was not read again;
- 39 clock pins over 60 ps of slew at TT (137.4 ps), and 158 pins over
  320 ps of slew at SS.

`signoff/pending` lists every open item of both revisions with its figure
and cause. No ECO script or metal patch is left unneeded: the I/O ECO runs
on whichever frozen database the build holds.

## Release 1.0

Tag `v1.0` marks release run R21 (`runs/R21-release.rst`): one `make
signoff` from a clean checkout of commit bca4913, on the RTL of 7d929d2
before the mends of ee9c9f5. It built both revisions to GDS (R21 and its
I/O ECO E24), ran `signoff` on both (SO21 and SO21eco, both SIGNOFF OPEN
with slack, clocks and electrical open), the own checks, and both
revisions' hand-off views, in 3 hours 23 minutes.

## How the layout is built

Each step names the run record that decided it.

- The gap's traffic was measured (`make gap_crossings`, G1). The read
  words are merged per side at the banks with registered selects, R3 has
  one register per side, and the queue's drain choice and bypass selects
  are registered a cycle ahead (RTL changes after the freeze, review
  findings C1 to C5).
- The die is 72,954 um2, under the 73,000 um2 goal. The channels are
  graded by measured track use, the gap-side SRAMs face the gap, and the
  placement density is 0.45 (P10, R13).
- The clock tree starts with a buffered trunk from the pin into the gap,
  with a leaf balance and without the tool's non-default rules on the
  tree's nets (C8, CK1, R13). The SRAM clock branches tap only the
  register tree (R14).
- Global routing runs without `-allow_congestion`, with 30 rounds and M6
  held back 15% (R10). The trunk's rule keeps the default width on M5 to
  M7 (R12).
- Two timing repairs run at global routing (R17): one on the global
  route's clock arrivals with placement estimates, one on the global route
  itself with delay-cell chains for what hold repair leaves.
- Every timing session of the flow holds SS, TT and FF, the corners at
  which sign-off checks hold, and every hold repair judges all three: the
  SRAM model's clock-to-output is the same at every corner while the clock
  to the registers that it feeds is slowest at SS, so the SRAM read paths
  have their least hold slack at SS and the registers' own paths at FF
  (`runs/R25-hold-ss.rst`). After the router, hold is repaired on the
  extracted database, in func with `scan_en` free and given the shift
  constraints' early bound (the func constraints hold it at 0 and give
  it no delay), by delay cells ahead of each endpoint below 10 ps at any
  corner, or ahead of its short branch where the endpoint has no setup
  slack to give. Every other cell keeps its place. The new nets get global
  routes among the others' kept global routes, and every net is routed
  again in detail along them, since routes that kept the other wires, or
  the clock nets' wires alone, failed on this floorplan (`flow/hold_eco.tcl`;
  probe H1). Hold is then read again at every corner on the new
  extraction, and the stage repairs and routes again while an endpoint is
  below 0 ps, up to three rounds, or stops with an error. Then setup is
  repaired by Vt swaps alone, keeping every place and wire
  (`flow/vt_swap.tcl` lists the swaps on the extracted database,
  `flow/vt_apply.tcl` makes them in a session without the resizer, which
  drops the wires it touches); hold is read again at every corner after
  the swaps, and the swaps on the shortest path of any endpoint below 0 ps
  are taken back. The I/O ECO ends with both stages on its own route.
- The hold chains of the tree stage and of both repairs at global routing
  take endpoints below their margin at any corner (`flow/hold_chains.tcl`).
  The first repair at global routing annotates each clock sink's routed
  arrival as a latency, one value for every corner, FF's early one; the
  second times each corner with its own arrivals through the routed tree.
- Clock gates with more than 32 registers are cloned, and the gate and
  each clone stand at the centre of their group of registers. After the
  tree, clock nets whose sinks spread over 60 um, or whose estimated sink
  slew is over 45 ps at SS, get a buffer per group of sinks within 30 um,
  ahead of the leaf balance (CK10 record).
- `scan_en` is a clocked input in shift, buffered by a planned tree (ST1),
  and each clock gate clone takes its test enable from the nearest leaf.

## Targets and results

Each figure names its run (`runs/runs.csv` lists them, `runs/*.rst`
records each). Both revisions are of the RTL of ee9c9f5, from one `make
signoff` on commit 4efc41c: the frozen revision's figures are of R23 and
its sign-off run SO23, with the own checks that the same `make signoff`
ran on it; the I/O ECO revision's are of E28 on R23 and its sign-off run
SO23eco, with the `make eco_checks` of the same run and `make eco_ports`
run on its databases afterwards. Runs up to SO6 used the RTL of commit 0d65e08, R7 to
R14 that of commit 7d9a22f, and R15 to R21 (release 1.0) that of 7d929d2.

| target | specification | `sf_slice` (R23, SO23) | `sf_slice_eco` (E28, SO23eco) |
|---|---|---|---|
| main clock `clk` | 943 ps, setup uncertainty 28 ps, hold 8 ps, SS 0.63 V 100 C with OCV | met: +0.02 ps at SS, +203.2 ps at TT, +282.7 ps at FF (after the Vt-swap stage) | -4.2 ps at SS on 1 endpoint, R3 to R4 from a register that drives its rerouted net with 358.8 ps of slew; +146.4 ps at TT, +196.1 ps at FF; open |
| hold, also at FF | no negative slack | -19.7 ps at FF on 82 endpoints, -11.6 ps at TT on 2, met at SS (no hold repair after the router in this flow); open | -17.2 ps at FF on 104 endpoints, -9.4 ps at TT on 2, met at SS (the frozen revision's misses after the ECO's route); on the flow of 6ace71d -9.0 ps at SS on 5 endpoints, SRAM to R3 (E29, SO25eco); open |
| ring clock `ring_clk` | 100 MHz, asynchronous | crossings (9 items, the reset synchronizers among them) and constraints pass | the same |
| scan shift | 100 MHz on every clock | 16 chains shift (`make scan_flush`, 869 shifts); shift setup +491.4 ps at SS; shift hold -19.7 ps at FF on the 82 endpoints of func; open | shift setup +505.1 ps at SS; shift hold -17.2 ps at FF on the 104 endpoints of func; open |
| port budgets | lookup 40% (ECO 50%), probe 45%, ring 50% | in the SDC (`sdc` passes); port register skew within its window at every corner (`clocks`) | in the SDC (`sdc` passes), port register skew within its window; routed port paths (`make eco_ports` on E28, SS): lookup in +63.9 ps, out +201.7 ps, probe in +26.0 ps, probe out +22.0 ps; FF hold at least +28.9 ps |
| lookup latency | at most 7 cycles | 6 cycles (`bench`) | 6 cycles |
| lookup rate | one per cycle spread across banks (at least 99%) | 100% (`bench`) | 100% |
| final netlist against the RTL | equivalent, and the testbench passes on it | `equiv`, `gatesim` (24 runs) and `rtl` pass | `equiv` against the frozen final netlist, `gatesim` (24 runs) and `rtl` pass |
| outline | about 4:1, die at most 73,000 um2 | core 531.8 x 131.8 um (4.04), die 72,954 um2 (`goals`) | the same (`frozen` outline passes) |
| starting utilization | 46% | 46.1% on R15's netlist at the floorplan; R23's synthesized netlist has 64,486 cells (R21: 64,470) and `make check_floorplan` passes | the same |
| pin sides | home node south, snoop network north, ring, clocks and scan west | all ports on their edges (`make check_floorplan`) | probe pins x 444.4 to 487.1 um, east of 428.9 um (`make eco_checks`) |
| signal layers | M1 to M7 | routed on M2 to M7 with no router violation; `routing` and `lvs` pass | routed with no router violation; `routing` and `lvs` pass |
| static IR drop | 3% per rail at 3 mW per macro | VDD 0.92% (6.4 mV), VSS 0.87% at 121.5 mW on the workload (`ir`, `power`) | VDD 0.94% (6.6 mV), VSS 0.89% at 121.6 mW |
| DRC and LVS | the kit's deck, no class of error beyond a stock block's | both pass (only markers in rules that stock blocks break too) | both pass |
| SLVT share | at most 28% of cells | 4.30% (`make check_vt`) | 4.41% (`make eco_checks`) |
| instances added or moved by the ECO | at most 3% | - | 152 added or moved (0.17%, `make eco_checks`): 151 added and 1 frozen cell moved by the legalization, on which `frozen` placement fails; 184 of 86,969 frozen cells added or changed by the port repair (`FLW-0954`), and 42 Vt swaps after the route; open |
| clock tree frozen in the ECO | no clock cell added, removed, resized or moved | - | `frozen` clock_tree passes; the 5,758 clock nets keep their frozen wires |
| clock skew and insertion (own check) | 60 ps, 400 ps | 154.5 ps and 708.5 ps at SS, 129.8 ps and 490.9 ps at FF (`make check_clock`); SRAM input hold at FF -19.7 ps; the clock gates' nets within 46.1 um; clock-pin slew at TT up to 144.6 ps on 38 pins (`clocks`); open | not measured by the own check; the frozen tree; clock-pin slew at TT up to 137.4 ps on 39 pins (`clocks`); open |
| cells | about 50,000 (12 to 16 ways) | 64,486 synthesized at 12 ways; 78,301 placed (`placement`) | 78,452 placed, from the frozen final netlist of 78,301 |

## RTL freeze

The RTL (`rtl/`, and the file list in `design.json`) was frozen at commit
0d65e08. From then on an RTL change needs a reason from a report, a review
finding or a failing test, and its commit message names it. The changes
since are 9349025 and 7d9a22f (review findings C1 to C5), 7d929d2 (the
update queue's R4 bypass selects registered), and ee9c9f5 (findings S7 to
S11 of the design review table, each with a test that fails before it,
record B3). The bench, coverage and mutants passed on each. The RTL is
that of ee9c9f5. The testbench, the flow, the constraints and the
sign-off configuration are not frozen.

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, asap7
platform), Verilator 5, Icarus Verilog, KLayout, ImageMagick (`convert`, for the
layout pictures) and Python 3, and `rumur` (Debian
package) for `make model`.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks (the test command that CI runs): lock, RTL bench with mutants and coverage, the flow through global placement with its checks, the early sign-off on the placed database, the floorplan and scan targets, the SLVT share, the scan shift and four-state reset simulations, and the 16-way and reset-monitor bench builds |
| `make bench` | the testbench on the RTL through `signoff` |
| `make bench_ways16`, `make bench_reset_monitor` | the testbench built with 16 ways, and with the monitor of the reset crossings inside the slice, which the sign-off bench check does not allow (both in CI) |
| `make place`, `make cts`, `make final` | the flow under `build/flow` to placement, to the clock tree, and to the routed database and GDS; `FLOW_ROUTE_PASSES=N` bounds the detailed router's passes (stock 64), `FLOW_ROUTE_ANTENNA=0` leaves out the antenna repair after it; `make grt` includes the two timing repairs at global routing (`flow/eco.tcl`, `flow/grt_timing.tcl`); with `FLOW_ECO=1`, the timing repair on the routed database (`flow/eco.tcl`) runs before the final stage |
| `make scan_flush`, `make reset_xcheck` | shift through every scan chain of a database (`SCAN_ODB`), and the four-state reset simulation of the synthesized netlist; each with a `_case` target that must fail on a bad input |
| `make route_image`, `make channel_usage` | the routed layout picture under `doc/images`, and the routing track use at the channel mouths from the final GDS |
| `make check_vt`, `make check_clock` | SLVT share, and clock skew, insertion delay, the nets at the clock gates' clock pins and the SRAM paths that the SRAM clock branches protect, of a database (`CHECK_ODB`, `CHECK_CORNER`); each with a `_case` target, and `check_clock_gate_case` for the clock gates' nets |
| `make gap_crossings` | nets across the central gap's edges by bus and unit, and cells in the gap and the south bands, from a placed database (`GAP_ODB`); with a `_case` target |
| `make place_ci` | CI's flow through global placement, without the placer's timing- and routability-driven passes, under `build/flow/results/asap7/sf_slice/ci` |
| `make handoff REVISION=sf_slice` | the hand-off views of a revision under `build/handoff/REVISION` (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC by mode, pin order) |
| `make eco_io`, `make eco_signoff`, `make eco_checks`, `make eco_ports` | the I/O ECO revision from the frozen routed database to GDS (port-path repair, route, then the hold repair and the Vt-swap stage on its route), its sign-off run, its own checks (instance share, probe pin positions, SLVT share), and the slack and pin-to-register distance of the lookup and probe port paths on the frozen and the ECO database |
| `make model` | the two Murphi models (outside CI, about 8 minutes) |
| `make signoff` | both revisions to GDS (the frozen flow, then the I/O ECO on its routed database), the whole sign-off run of each with `--record`, the own checks of both (`make own_checks`, `make eco_checks`) and the hand-off views of both; it goes on past a failing step and fails at the end |

`build/` is a scratch folder; every result rebuilds from the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, reference model, harnesses of the scan and reset simulations, simulation models of the kit's macro and clock gate |
| `model/` | Murphi models of the probe protocol and of the pipeline |
| `flow/` | ORFS configuration, SDC by mode, floorplan, pin, power-grid and scan scripts, the clock-tree hooks with the SRAM clock branches, the global-routing hook, the timing repairs at global routing and on the routed database, with their hold chains |
| `scripts/` | the project's own checks: placement, floorplan and scan targets, scan shift, four-state reset, SLVT share, clock tree, the channel-mouth routing report, and CI |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the project's own checks must reject |
