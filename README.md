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

The picture is the routed slice of run R22 (`make route_image`), on the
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

The RTL is that of commit ee9c9f5, which mends five defects found after
release 1.0 (S7 to S11 in the design review table, bench record B3). The
bench, coverage and mutant checks pass on it, and CI passes. On this RTL:

| revision | database | sign-off run | verdict |
|---|---|---|---|
| `sf_slice` (frozen) | R22, routed with no violation | SO22 | **SIGNOFF OPEN**: 25 checks pass, setup among them (+0.7 ps at SS); hold, clock-pin slew and slew open, each item on the pending list |
| `sf_slice_eco` (I/O ECO) | none on this RTL | not run | **not signed off** on this RTL: the ECO script stopped on R22 (RSZ-3006) in the `make signoff` run; with its fix, E26 ran both repair rounds (0.20% changed, none moved) and was stopped in the router when the session ended |

R22 (`runs/R22-flow.rst`) is the flow of release 1.0 plus the Vt-swap
stage after the router, from a clean clone with an empty build folder;
SO22 is the `signoff` run of `make signoff` on it, started from a later
checkout of the same RTL and flow (tests and documents added), with
`--record`. The figures in the table of targets below are SO22's for the
frozen revision. The I/O ECO's figures are still those of release 1.0
(E24, SO21eco, on the RTL before the change), and so are the hand-off
views of release 1.0.

What stays open on the frozen revision (SO22):

- hold misses at every corner: -47.8 ps at FF on 274 endpoints, -20.8 ps
  at SS and -11.7 ps at TT, and in shift -93.8 ps at FF from `scan_en` to
  the R3 registers' scan enables. The R3 clock gate hangs on a leaf
  of the tree whose buffer takes 164.4 ps, so the R3 word is clocked about
  250 ps after the SRAMs that feed it. The hold repair after the tree put
  3,281 hold buffers (R21: 193), and the hold chains at global routing
  left 234 endpoints. R19's drain copies met the same kind of fault on
  bank 0's write words. A trunk tap for the large clock gates, as the SRAM
  branches have, is the next fix, judged at the tree stage;
- 193 clock pins over 60 ps of slew at TT, worst 259.0 ps;
- 97 pins over 320 ps of slew at SS (24 at TT, 20 at FF), worst 544.7 ps;
- the own check of clock skew and insertion (`clock_skew`,
  `clock_insertion`).

Setup is met at every corner in SO22 (SS +0.7 ps): the Vt-swap stage took
the extracted routed database from -32.5 ps to +0.7 ps with 24 swaps and
no wire touched. For the I/O ECO, `flow/eco_io.tcl` now keeps a port-path
net whose loads reach beyond the repair scope out of the scope: on R22 the
lookup inputs fan out to hold cells past the cone's depth, and the
resizer stopped with RSZ-3006 when it buffered such a net. No ECO script
or metal patch became unneeded with the new layout: the I/O ECO runs on
whichever frozen database the build holds.

### Release 1.0, on the RTL before the change

Release 1.0 is tagged (`v1.0`) on the build of one `make signoff` from a
clean checkout of commit bca4913 with an empty build folder, run R21
(`runs/R21-release.rst`). That one invocation built the frozen revision
to GDS, built the I/O ECO revision from its routed database to GDS, ran
the `signoff` command on both configurations with `--record`, the
project's own checks on both, and wrote both revisions' hand-off views.
Its verdicts:

| revision | database | sign-off run | verdict |
|---|---|---|---|
| `sf_slice` (frozen) | R21, routed with no violation | SO21 | **SIGNOFF OPEN**: 25 checks pass; slack, clocks and electrical open, each on the pending list |
| `sf_slice_eco` (I/O ECO) | E24 on R21, routed with no violation | SO21eco | **SIGNOFF OPEN**: 26 checks pass, `frozen` among them; slack, clocks and electrical open, each on the pending list |

Both revisions' GDS, LEF, Liberty (SS and FF), netlists, SPEF and SDC
come from that run (`make handoff`, `doc/integration.rst`). The own
checks that fail in it are check_clock (skew and insertion, pending
rows `clock_skew` and `clock_insertion`), so `make signoff` ends with a
failing step, as it must while those rows are open.

What stayed open on the frozen revision in release 1.0 (R21 repeats R20
and R18 stage for stage, and every SO21 figure equals SO20's and SO18's):

- setup at SS misses by 52.1 ps on 40 endpoints, all but one of them a
  bank's write word behind the update queue's drain choice, whose single
  select register drives the whole word through five placement buffers;
  four copies of the choice (R19) answered it at global routing but
  raised the hold repair after the tree 28-fold, and were taken out again
  (below). Since the tag, the flow has a stage after the router that
  repairs setup by Vt swaps alone, keeping every place and wire
  (`flow/vt_swap.tcl` finds the swaps on the extracted database,
  `flow/vt_apply.tcl` makes them in a session of its own, since the
  resizer drops the wires it touches, run V1). On a copy of R21 (V2) it
  swapped 43 cells, and a partial sign-off read setup at SS +1.2 ps, hold
  as before, and routing, LVS and equivalence passing; it has not been
  through a release run;
- hold at FF misses by 11.3 ps on 14 endpoints (SRAM data inputs behind
  late leaves); hold at SS and TT is met;
- the clk tree's skew is 149.4 ps and its insertion 631.6 ps with
  extracted parasitics, because the tree stage balances on a placement
  estimate that routing exceeds unevenly (CK1 and CK5 records), and 293
  clock pins exceed 60 ps of slew at TT;
- 269 pins exceed 320 ps of slew at SS.

What the I/O ECO revision adds (E24, SO21eco):

- the ports meet their budgets on the routed database (`make eco_ports`
  on E24, after the run): lookup
  in +86.1 ps, lookup out +168.6 ps, probe in +28.2 ps, probe out
  +64.2 ps at SS, and FF hold at least +21.3 ps;
- 199 of 82,519 frozen cells added or changed (0.24%), none moved: a
  resized cell that the legalization would move goes back to its frozen
  size and place and is barred from the second repair round;
- the ECO routes every net but the clock nets again (keeping the frozen
  wires failed in E19 and E14), and repairs nothing after that route.
  Setup at SS is -150.2 ps on 234 endpoints, worst from bank 3's read
  select into R3: on that path the net of one placement buffer
  (`place23818`) carries 41.9 fF after the ECO's route against 22.3 fF in
  the frozen route, and the next stage takes 199.8 ps against 99.3 ps.
  The same Vt-swap probe (V1) reached +0.45 ps on E24 with 117 swaps.
  Hold at FF is -12.0 ps on 29 endpoints; clock-pin slew at TT is the
  frozen revision's tree (165.6 ps on 292 pins); slew is over 320 ps on
  286 pins at SS.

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
- Four copies of the drain choice per bank (R19, a fourth RTL change
  after the freeze) took the write words out of the critical set at
  global routing (1 endpoint within 60 ps where R18 had 112), but the
  flow's hold repair after the tree found 5,547 endpoints under the margin
  (R20: 2,217) and put 5,370 hold buffers (R20: 193) in 65 minutes, and
  FF hold at global routing was -20.6 ps against -4.1 ps. The change is
  taken back out of the RTL for release 1.0 (R19 record). The same
  count on 8 threads rules out the thread count; the tree built on R19's
  placement gives bank 0's write-word registers about 180 ps more
  latency (worst hold skew 308.6 ps at FF against 173.5 ps), and why the
  placement leads the tree there is not read.
- A clean `make signoff` took 3 hours 23 minutes in R21 on this machine:
  the flow to GDS 1 hour 46 minutes on 8 threads, the frozen sign-off
  (37 minutes), own checks and views beside the ECO (50 minutes to its
  GDS), and the ECO's sign-off (40 minutes), checks and views after it.

## Release 1.0

Tag `v1.0` marks the commit that records release run R21. Its build
inputs (RTL, flow, constraints, ECO script, sign-off configuration) are
those of commit bca4913, from which `make signoff` ran on a clean
checkout; the commits after it change only records and documents. 1.0
contains:

- the frozen revision `sf_slice`: RTL of 7d929d2, its flow to GDS, R21's
  sign-off SO21 (SIGNOFF OPEN) and own checks;
- the I/O ECO revision `sf_slice_eco`: `flow/eco_io.tcl` on R21's routed
  database to GDS (E24), its sign-off SO21eco (SIGNOFF OPEN, `frozen`
  passes) and own checks (`make eco_checks`);
- both revisions' hand-off views (`make handoff`, under
  `build/handoff/REVISION/`, not committed) and the integration notes;
- `signoff/pending`, which lists every open item of both revisions with
  its figure and cause.

Neither revision is signed off in 1.0; the open items are the Status
lists above.

## Targets and results

Each figure names its run (`runs/runs.csv` lists them, `runs/*.rst`
records each). The frozen revision's figures are of R22, the flow on the
RTL of ee9c9f5, SO22 its whole sign-off run, and the own checks that the
same `make signoff` ran on it. The I/O ECO revision's figures are still
those of release run 1.0 (E24 on R21, SO21eco, on the RTL of 7d929d2),
since the ECO on R22 has not been through a sign-off run. Runs up to SO6
used the RTL of commit 0d65e08, R7 to R14 that of commit 7d9a22f, R15 to
R21 that of 7d929d2 (R19 alone with the four drain copies), and R22 that
of ee9c9f5.

| target | specification | `sf_slice` (R22, SO22) | `sf_slice_eco` (E24, SO21eco) |
|---|---|---|---|
| main clock `clk` | 943 ps, setup uncertainty 28 ps, hold 8 ps, SS 0.63 V 100 C with OCV | met: +0.7 ps at SS, +199.8 ps at TT, +273.0 ps at FF (after the Vt-swap stage) | -150.2 ps at SS on 234 endpoints (TNS -6.6 ns), worst bank 3's read select to R3, after the ECO's route of every signal net; open |
| hold, also at FF | no negative slack | -47.8 ps at FF on 274 endpoints, -20.8 ps at SS on 13, -11.7 ps at TT on 18 (R3 clocked about 250 ps after its SRAMs); open | -12.0 ps at FF on 29 endpoints (SRAM data inputs); met at TT (+2.2 ps) and SS (+12.6 ps); open |
| ring clock `ring_clk` | 100 MHz, asynchronous | crossings (9 items, the reset synchronizers among them) and constraints pass | crossings and constraints pass |
| scan shift | 100 MHz on every clock | 16 chains shift (`make scan_flush`, 869 shifts); shift setup +476.5 ps at SS; shift hold -93.8 ps at FF (`scan_en` to R3); open | shift setup +619.8 ps at SS; shift hold as the hold row |
| port budgets | lookup 40% (ECO 50%), probe 45%, ring 50% | in the SDC (`sdc` passes); port register skew within its window at every corner (`clocks`) | in the SDC (`sdc` passes); routed port paths (`make eco_ports` on E24, SS): lookup in +86.1 ps, out +168.6 ps, probe in +28.2 ps, probe out +64.2 ps; FF hold at least +21.3 ps |
| lookup latency | at most 7 cycles | 6 cycles (`bench`) | 6 cycles |
| lookup rate | one per cycle spread across banks (at least 99%) | 100% (`bench`) | 100% |
| final netlist against the RTL | equivalent, and the testbench passes on it | `equiv`, `gatesim` (24 runs) and `rtl` pass | `equiv` against the frozen final netlist, `gatesim` and `rtl` pass |
| outline | about 4:1, die at most 73,000 um2 | core 531.8 x 131.8 um (4.04), die 72,954 um2 (`goals`) | the same (`frozen` outline passes) |
| starting utilization | 46% | 46.1% on R15's netlist at the floorplan; R22's synthesized netlist has 64,486 cells (R21: 64,470) and `make check_floorplan` passes | the same |
| pin sides | home node south, snoop network north, ring, clocks and scan west | all ports on their edges (`make check_floorplan`) | probe pins x 444.4 to 487.1 um, east of 428.9 um (`make eco_checks`) |
| signal layers | M1 to M7 | routed on M2 to M7 with no router violation; `routing` and `lvs` pass | routed with no router violation; `routing` and `lvs` pass |
| static IR drop | 3% per rail at 3 mW per macro | VDD 1.82% (12.8 mV), VSS 1.71% at 120.0 mW on the workload (`ir`, `power`) | VDD 1.55% (10.8 mV) at 119.8 mW |
| DRC and LVS | the kit's deck, no class of error beyond a stock block's | both pass (only markers in rules that stock blocks break too); DRC with `--seed 2` not run on R22 | both pass; DRC passes with `--seed 2` too |
| SLVT share | at most 28% of cells | 5.07% (`make check_vt`) | 4.66% (`make eco_checks`) |
| instances added or moved by the ECO | at most 3% | - | 156 added of 82,519 frozen instances (0.19%, `make eco_checks`), none moved; 199 added or changed, 43 of them resized in place (`FLW-0954`); `frozen` placement passes |
| clock tree frozen in the ECO | no clock cell added, removed, resized or moved | - | `frozen` clock_tree passes; the 1,993 clock nets keep their frozen wires |
| clock skew and insertion (own check) | 60 ps, 400 ps | 221.7 ps and 754.3 ps at SS, 217.3 ps and 562.8 ps at FF (`make check_clock`); SRAM input hold at FF -13.9 ps; clock-pin slew at TT up to 259.0 ps on 193 pins; open | not measured by the own check; clock-pin slew at TT up to 165.6 ps on 292 pins (`clocks`); open |
| cells | about 50,000 (12 to 16 ways) | 64,486 synthesized at 12 ways; 78,717 placed | 73,851 in the frozen final netlist that the ECO starts from |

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
cycle the same, and the bench, coverage and mutants pass on it. A fourth
held each bank's registered drain choice in four copies, each driving a
quarter of the write word, after SO18 (and SO20) found the write words
behind one copy the worst setup paths (-52.1 ps at SS); it was cycle for
cycle the same and the bench, coverage and mutants passed on it (R19
record), but it was taken back out after the flow's hold repair after
the tree grew from 193 to 5,370 hold buffers on it. The fifth, ee9c9f5,
mends five defects found in the RTL after the layouts, each with a test
that fails before it (S7 to S11 in the design review table, record B3): a
probe is live for its answer only once it has left on `probe_req`, a probe
round starts only with an entry for every sharer (the walker waits at the
set until it can), `WALK_GAP` applies to the gap under way, presence
injection matches ways 12 to 15 with 16 ways, and each reset reaches the
other domain through a synchronizer of the receiving clock. The RTL is
that of ee9c9f5. The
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
| `make ci` | the landing checks (the test command that CI runs): lock, RTL bench with mutants and coverage, the flow through global placement with its checks, the early sign-off on the placed database, the floorplan and scan targets, the SLVT share, the scan shift and four-state reset simulations, and the 16-way and reset-monitor bench builds |
| `make bench` | the testbench on the RTL through `signoff` |
| `make bench_ways16`, `make bench_reset_monitor` | the testbench built with 16 ways, and with the monitor of the reset crossings inside the slice, which the sign-off bench check does not allow (both in CI) |
| `make place`, `make cts`, `make final` | the flow under `build/flow` to placement, to the clock tree, and to the routed database and GDS; `FLOW_ROUTE_PASSES=N` bounds the detailed router's passes (stock 64), `FLOW_ROUTE_ANTENNA=0` leaves out the antenna repair after it; `make grt` includes the two timing repairs at global routing (`flow/eco.tcl`, `flow/grt_timing.tcl`); with `FLOW_ECO=1`, the timing repair on the routed database (`flow/eco.tcl`) runs before the final stage |
| `make scan_flush`, `make reset_xcheck` | shift through every scan chain of a database (`SCAN_ODB`), and the four-state reset simulation of the synthesized netlist; each with a `_case` target that must fail on a bad input |
| `make route_image`, `make channel_usage` | the routed layout picture under `doc/images`, and the routing track use at the channel mouths from the final GDS |
| `make check_vt`, `make check_clock` | SLVT share, and clock skew, insertion delay and the SRAM paths that the SRAM clock branches protect, of a database (`CHECK_ODB`, `CHECK_CORNER`); each with a `_case` target |
| `make gap_crossings` | nets across the central gap's edges by bus and unit, and cells in the gap and the south bands, from a placed database (`GAP_ODB`); with a `_case` target |
| `make place_ci` | CI's flow through global placement, without the placer's timing- and routability-driven passes, under `build/flow/results/asap7/sf_slice/ci` |
| `make handoff REVISION=sf_slice` | the hand-off views of a revision under `build/handoff/REVISION` (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC by mode, pin order) |
| `make eco_io`, `make eco_signoff`, `make eco_checks`, `make eco_ports` | the I/O ECO revision from the frozen routed database to GDS, its sign-off run, its own checks (instance share, probe pin positions, SLVT share), and the slack and pin-to-register distance of the lookup and probe port paths on the frozen and the ECO database |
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
