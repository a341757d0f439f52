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

The picture is the routed slice of run R18 (`make route_image`): the 16
SRAMs along the north edge, the logic in the central gap between bank 1
and bank 2 and in the south band below it, and the long horizontal wires
over the SRAMs to the outer banks.

The specification is `doc/spec.rst`, everything seen at the ports and
registers is `doc/interface.rst`, the review table is
`doc/design_review.rst`, and the notes for the team that places the slice
are `doc/integration.rst`.

## Status

The design is **not signed off**, and release 1.0 is not tagged. The
latest routed database of the frozen revision is R18, the current RTL
(7d929d2) through the current flow (c55111b) with both timing repairs at
global routing, routed with no violation in 59 minutes. Its whole sign-off
run SO18 ends SIGNOFF OPEN, since every miss is on the pending list. It
passes every functional and physical check: equivalence, the
bench on RTL and netlist, coverage, mutants, crossings, structure,
placement, the power grid and IR drop, routing, DRC and LVS, and port
register skew now passes too. What stays open:

- setup at SS misses by 52.1 ps on 40 endpoints, all but one of them a
  bank's write word behind the update queue's drain choice, whose single
  select register drives the whole word through five placement buffers;
- hold at FF misses by 11.3 ps on 14 endpoints (SRAM data inputs and scan
  inputs behind late leaves); hold at SS and TT is met;
- the clk tree's skew is 149.4 ps and its insertion 631.6 ps with
  extracted parasitics, because the tree stage balances on a placement
  estimate that routing exceeds unevenly (CK1 and CK5 records), and 293
  clock pins exceed 60 ps of slew at TT;
- 269 pins exceed 320 ps of slew at SS.

Until R17 the flow skipped the repair after global routing. It now runs
two repairs there (R17 record). The first sets the global route's clock
arrivals as latencies and repairs with placement estimates. The second times
the design on the global route itself and sizes, swaps Vt and puts delay
cells. Together they took R15's global route from -255.6 ps of setup and
-98.7 ps of FF hold to +10.8 and -4.1 ps, in about half an hour, where the
timing ECO on the routed database (`FLOW_ECO=1`) costs a second detailed
route. `signoff/pending` lists every open item with its best figure and
cause. The steps that led here:

- The gap's traffic was measured (`make gap_crossings`, run G1). The gap is
  not short of edge tracks but full inside, half of it the update queue.
- The read words are merged per side at the banks with registered selects,
  R3 has one register per side, and the queue's drain choice and bypass
  selects are registered a cycle ahead (RTL changes after the freeze, each
  commit naming its reason; the first was reviewed, findings C1 to C5).
- The die shrank to 72,954 um2 under the 73,000 um2 goal, the channels
  are graded by measured track use, the gap-side SRAMs face the gap, and the
  placement density is 0.45 (P10). R13's channel use at the graded widths
  is in the specification.
- The clock tree starts with a buffered trunk from the pin into the gap,
  with a leaf balance and without the tool's non-default rules on the
  tree's nets (C8). Smaller gate clusters halved R12's skew (CK1, R13).
  The SRAM clock branches tap only the register tree (R14).
- Global routing runs without `-allow_congestion`, with 30 rounds and M6
  held back 15% (R10, G18). The trunk's rule keeps the default width on M5
  to M7 (D11, R12).
- `scan_en` is a clocked input in shift, buffered by a planned tree (ST1),
  and each clock gate clone takes its test enable from the nearest leaf.
- The I/O ECO revision `sf_slice_eco` builds to GDS from R14 (E19): its
  sign-off run SO14eco passes every check but the timing, clock-slew and
  slew misses that it inherits from the frozen revision. On R18 the same
  ECO (E20) routed with no violation and its own checks pass (0.19% of
  instances, probe pins in the east fifth, SLVT 4.59%), but no sign-off
  run has read it yet.
- `make signoff` runs the frozen revision's sign-off, own checks and views
  beside the I/O ECO's build. A clean run takes about five hours on this
  machine (the flow to GDS about three, the ECO's route one), and none has
  run yet.

## Targets and results

Each figure names its run (`runs/runs.csv` lists them, `runs/*.rst`
records each). Runs up to SO6 used the RTL of commit 0d65e08, R7 to R14
that of commit 7d9a22f, and R15 to R18 the current RTL (7d929d2). R18 and
SO18 ran the flow of commit c55111b (the first repair at global routing
ran from the script of fa74563, which gives the same database). The I/O
ECO figures are from R14 (commit fed7bfc) and E19.

| target | specification | measured | run |
|---|---|---|---|
| main clock `clk` | 943 ps, setup uncertainty 28 ps, hold 8 ps, SS 0.63 V 100 C with OCV | -52.1 ps at SS on 40 of 24,408 endpoints (TNS -0.53 ns), all in a bank's write word behind the queue's drain choice but one | SO18 |
| hold, also at FF | no negative slack | -11.3 ps at FF on 14 endpoints (SRAM data and scan inputs); met at TT and SS | SO18 |
| ring clock `ring_clk` | 100 MHz, asynchronous | crossings pass, constraints pass | SO18 |
| scan shift | 100 MHz on every clock | 16 chains shift on R18's routed database (`make scan_flush`); `scan_en` is a clocked input with 5,000 ps, and shift fails only on the FF hold misses above | R18, SO18 |
| port budgets | lookup 40%, probe 45%, ring 50% | in the SDC (`sdc` passes); port register skew within its window (`clocks`) | SO18 |
| lookup latency | at most 7 cycles | 6 cycles | B2 |
| lookup rate | one per cycle spread across banks (at least 99%) | 100% | B2 |
| final netlist against the RTL | equivalent, and the testbench passes on it | equivalent (`equiv`), the 24 netlist runs pass (`gatesim`), and the netlist matches the RTL (`rtl`) | SO18 |
| outline | about 4:1, die at most 73,000 um2 | core 531.8 x 131.8 um (4.04), die 72,954 um2 | P10 |
| starting utilization | 46% | 46.1% on the netlist at the floorplan | R15 |
| pin sides | home node south, snoop network north, ring, clocks and scan west | all ports on their edges (`make check_floorplan`) | CI |
| signal layers | M1 to M7 | routed on M2 to M7 with no router violation; `routing` and `lvs` pass | R18, SO18 |
| static IR drop | 3% per rail at 3 mW per macro | passes (`ir`) at 119.7 mW on the workload; 0.90% at 120.6 mW on R14 | SO18, SO14 |
| DRC and LVS | the kit's deck, no class of error beyond a stock block's | both pass (only markers in rules that stock blocks break too) | SO18 |
| SLVT share | at most 28% of cells | 4.59% of 73,323 logic cells (`make check_vt`) | R18 |
| clock skew and insertion (own check) | 60 ps, 400 ps | with R18's SPEF: 149.4 ps and 631.6 ps at SS, 130.1 ps and 451.1 ps at FF; clock-pin slew at TT up to 162.8 ps against 60 ps on 293 pins | R18, SO18 |
| cells | about 50,000 (12 to 16 ways) | 64,470 synthesized at 12 ways | SO18 |
| I/O ECO revision | lookup at 50%, probe pins in the east fifth | on R14: probe pins at x 444.4 to 487.1 um (east of 428.9 um), 0.20% of instances added; routed to GDS with no violation; frozen comparison, equivalence, DRC and LVS pass; every port path meets (probe in +9.9 ps at SS); the frozen revision's setup (-204.2 ps), hold (-66.5 ps) and slew misses carry over | E19, SO14eco |

## RTL freeze

The RTL (`rtl/`, and the file list in `design.json`) was frozen at commit
0d65e08. From then on an RTL change needs a reason from a report, a review
finding or a failing test, and its commit message names it. Two changes
followed, both for the central gap's routing and timing in run R6: 9349025
(read words merged per side with registered selects, the queue's drain
choice registered) and 7d9a22f (one R3 register per side, after review
finding C1). The bench, coverage and mutants hold on them (B2). A third,
7d929d2, registers the selects of the update queue's R4 bypass words from
the queue's next state, after the whole sign-off run SO13 found the tag
word select the worst setup path of R13 (-238.2 ps at SS); it is cycle for
cycle the same, and the bench, coverage and mutants pass on it. The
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
| `make place`, `make cts`, `make final` | the flow under `build/flow` to placement, to the clock tree, and to the routed database and GDS; `FLOW_ROUTE_PASSES=N` bounds the detailed router's passes (stock 64), `FLOW_ROUTE_ANTENNA=0` leaves out the antenna repair after it; `make grt` includes the two timing repairs at global routing (`flow/eco.tcl`, `flow/grt_timing.tcl`); with `FLOW_ECO=1`, the timing repair on the routed database (`flow/eco.tcl`) runs before the final stage |
| `make scan_flush`, `make reset_xcheck` | shift through every scan chain of a database (`SCAN_ODB`), and the four-state reset simulation of the synthesized netlist; each with a `_case` target that must fail on a bad input |
| `make route_image`, `make channel_usage` | the routed layout picture under `doc/images`, and the routing track use at the channel mouths from the final GDS |
| `make check_vt`, `make check_clock` | SLVT share, and clock skew, insertion delay and the SRAM paths that the SRAM clock branches protect, of a database (`CHECK_ODB`, `CHECK_CORNER`); each with a `_case` target |
| `make gap_crossings` | nets across the central gap's edges by bus and unit, and cells in the gap and the south bands, from a placed database (`GAP_ODB`); with a `_case` target |
| `make place_ci` | CI's flow through global placement, without the placer's timing- and routability-driven passes, under `build/flow/results/asap7/sf_slice/ci` |
| `make handoff REVISION=sf_slice` | the hand-off views of a revision under `build/handoff/REVISION` (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC by mode, pin order) |
| `make eco_io`, `make eco_signoff`, `make eco_checks` | the I/O ECO revision from the frozen routed database to GDS, its sign-off run, and its own checks (instance share, probe pin positions, SLVT share) |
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
