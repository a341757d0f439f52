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

The picture is the last routed slice, run R6, after one detailed-routing
pass (`make route_image`): the 16 SRAMs along the north edge, the logic in
the central gap between bank 1 and bank 2, and the long horizontal wires
over the SRAMs to the outer banks. R6 is the RTL and floorplan before the
changes below. The placement of the current design is
`doc/images/place.png` (run P10).

The specification is `doc/spec.rst`, everything seen at the ports and
registers is `doc/interface.rst`, the review table is
`doc/design_review.rst`, and the notes for the team that places the slice
are `doc/integration.rst`.

## Status

The design is **not signed off**, and release 1.0 is not tagged. The last
routed database (R6, whole sign-off run SO6, SIGNOFF FAIL) left 91% of its
router violations in the central gap. Since then:

- The gap's traffic was measured (`make gap_crossings`, run G1). The gap is
  not short of edge tracks but full inside, half of it the update queue.
- The read words are merged per side at the banks with registered selects,
  R3 has one register per side, and the queue's drain choice is registered
  a cycle ahead (RTL changes after the freeze, each commit naming its
  reason; the change was reviewed, findings C1 to C5).
- The die shrank to 72,954 um2 under the new 73,000 um2 goal, the channels
  are graded by measured track use, the gap-side SRAMs face the gap, and the
  placement density is 0.45 (P10). Global routing of that placement without
  a tree has 126 gcells over after five rounds, against 246 and 312 for the
  last probes of the old design (G8, G9).
- The clock tree now starts with a buffered trunk from the pin into the
  gap, with a leaf balance and without the tool's non-default rules on the
  tree's nets: 58 gcells over after five rounds (G15), register skew
  69.8 ps at SS (C8). The tree without a trunk had 198 and 146.9 ps (G13,
  C7), and its global route, run without the flow's repair, ends without
  overflow (R8).
- `scan_en` is a clocked input in shift, the scan chains start and end at
  the middle with buffered ports, `check_clock` judges the SRAM branches by
  the hold and setup they protect, CI runs the flow through global
  placement only (23 minutes in a clean clone of d2aace4, 14 of 14 steps),
  and two more mutants are caught (28 of 30, 20 of 20).
- The I/O ECO revision `sf_slice_eco` has its script, constraints,
  configuration and own checks, tried on R6 to global routing (E1), and
  `make handoff` builds the hand-off views (tried on R6).

- Placement padding was tried and taken out again (P11, C9: it moved the
  congestion into the south band under bank 1). Global routing of the
  current flow now ends without overflow and without `-allow_congestion`,
  with 7 gcells over after five rounds (G18, `runs/R10-grt.rst`).

No database of the current design has been routed to the end: the first
detailed-routing pass on it (R8) left 28,526 violations against R6's
31,530, the same end-of-line keep-out on M2 in the gap, so the pins'
density inside the gap, not the wires across it, holds the route. The
sign-off figures in the table below are still R6's. `signoff/pending` lists
every open item with its best figure and cause.

## Targets and results

Each figure names its run (`runs/runs.csv` lists them, `runs/*.rst`
records each). Runs up to SO6 used the RTL of commit 0d65e08; the others
use the current RTL.

| target | specification | measured | run |
|---|---|---|---|
| main clock `clk` | 943 ps, setup uncertainty 28 ps, hold 8 ps, SS 0.63 V 100 C with OCV | old design, signed-off view of the one-pass route: -110.3 ps at SS; current design after the tree, placement parasitics: -275.6 ps at the update queue's gate enables (an unrepaired 16-load net) | SO6, C7 |
| hold, also at FF | no negative slack | old design: -9.6 ps at FF on scan_in[14], now buffered at the port; current design after the tree's repair: +7.2 ps | SO6, C7 |
| ring clock `ring_clk` | 100 MHz, asynchronous | crossings pass (also with the new crossing bounds, on R6's database) | SO6 |
| scan shift | 100 MHz on every clock | 16 chains shift (`make scan_flush`); `scan_en` now has 5,000 ps as a clocked input (SO6b: -56.3 ps against the old 943 ps bound) | R6, SO6b |
| port budgets | lookup 40%, probe 45%, ring 50% | in the SDC; clk port register skew 69.3 ps against 47.2 ps on 3 of 226 registers; the chains now end at the middle, not yet read on a routed database | SO6 |
| lookup latency | at most 7 cycles | 6 cycles | B2 |
| lookup rate | one per cycle spread across banks (at least 99%) | 100% | B2 |
| outline | about 4:1, die at most 73,000 um2 | core 531.8 x 131.8 um (4.04), die 72,954 um2 | P10 |
| starting utilization | 46% | 46.3% on the netlist at the floorplan (32,446 um2 with SRAMs and taps) | P10 |
| pin sides | home node south, snoop network north, ring, clocks and scan west | all ports on their edges (`make check_floorplan`) | CI |
| signal layers | M1 to M7 | nothing above M7; current design: global routing ends without overflow, and the router's first pass leaves 28,526 violations (R6: 31,530), most of them end-of-line keep-out on M2 in the central gap; later passes not run | R8, R6 |
| static IR drop | 3% per rail at 3 mW per macro | VDD 0.94%, VSS 0.79% (SO6's 116.8 mW counts each SRAM twice, its Liberty's 3.0 mW and the limit's 3 mW) | SO6 |
| SLVT share | at most 28% of cells | 2.32% | R6 |
| clock skew and insertion (own check) | 60 ps, 400 ps | current design, placement parasitics: 69.8 ps and 548.4 ps at SS, 58.7 and 392.3 ps at FF | C8 |
| cells | about 50,000 (12 to 16 ways) | 62,535 synthesized at 12 ways | S5 |
| I/O ECO revision | lookup at 50%, probe pins in the east fifth | on R6: pins at x 446.4 to 489.0 um (east of 434.1 um), 0.20% of instances added, probe inputs +25.9 ps on estimates; detailed route not finished | E1 |

## RTL freeze

The RTL (`rtl/`, and the file list in `design.json`) was frozen at commit
0d65e08. From then on an RTL change needs a reason from a report, a review
finding or a failing test, and its commit message names it. Two changes
followed, both for the central gap's routing and timing in run R6: 9349025
(read words merged per side with registered selects, the queue's drain
choice registered) and 7d9a22f (one R3 register per side, after review
finding C1). The bench, coverage and mutants hold on them (B2). The
testbench, the flow, the constraints and the sign-off configuration are not
frozen.

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, asap7
platform), Verilator 5, Icarus Verilog, KLayout, ImageMagick (`convert`, for the
layout pictures) and Python 3, and `rumur` (Debian
package) for `make model`.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks (the test command that CI runs): lock, RTL bench with mutants and coverage, the flow through global placement with its checks, the early sign-off on the placed database, the floorplan and scan targets, the SLVT share, the scan shift and four-state reset simulations |
| `make bench` | the testbench on the RTL through `signoff` |
| `make place`, `make cts`, `make final` | the flow under `build/flow` to placement, to the clock tree, and to the routed database and GDS; `FLOW_ROUTE_PASSES=N` bounds the detailed router's passes (stock 64), `FLOW_ROUTE_ANTENNA=0` leaves out the antenna repair after it; with `FLOW_ECO=1`, the timing ECO on the routed database (`flow/eco.tcl`) runs before the final stage |
| `make scan_flush`, `make reset_xcheck` | shift through every scan chain of a database (`SCAN_ODB`), and the four-state reset simulation of the synthesized netlist; each with a `_case` target that must fail on a bad input |
| `make route_image`, `make channel_usage` | the routed layout picture under `doc/images`, and the routing track use at the channel mouths from the final GDS |
| `make check_vt`, `make check_clock` | SLVT share, and clock skew, insertion delay and the SRAM paths that the SRAM clock branches protect, of a database (`CHECK_ODB`, `CHECK_CORNER`); each with a `_case` target |
| `make gap_crossings` | nets across the central gap's edges by bus and unit, and cells in the gap and the south bands, from a placed database (`GAP_ODB`); with a `_case` target |
| `make place_ci` | CI's flow through global placement, without the placer's timing- and routability-driven passes, under `build/flow/results/asap7/sf_slice/ci` |
| `make handoff REVISION=sf_slice` | the hand-off views of a revision under `build/handoff/REVISION` (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC by mode, pin order) |
| `make eco_io`, `make eco_signoff`, `make eco_checks` | the I/O ECO revision from the frozen routed database to GDS, its sign-off run, and its own checks (instance share, probe pin positions, SLVT share) |
| `make model` | the two Murphi models (outside CI, about 8 minutes) |
| `make signoff` | the flow to GDS, the whole sign-off run, and the project's own checks on the final database (`make own_checks`) |

`build/` is a scratch folder; every result rebuilds from the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, reference model, harnesses of the scan and reset simulations, simulation models of the kit's macro and clock gate |
| `model/` | Murphi models of the probe protocol and of the pipeline |
| `flow/` | ORFS configuration, SDC by mode, floorplan, pin, power-grid and scan scripts, the clock-tree hooks with the SRAM clock branches, the routing hooks with their hold chains, and the ECO stage on the routed database |
| `scripts/` | the project's own checks: placement, floorplan and scan targets, scan shift, four-state reset, SLVT share, clock tree, the channel-mouth routing report, and CI |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the project's own checks must reject |
