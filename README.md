# Hepatica-SF snoop-filter slice

`sf_slice` is one of four address-interleaved slices of an application
processor's snoop filter. It records which of six agents (four CPU clusters,
GPU, NPU) may hold each line, answers one lookup per cycle from the home-node
pipeline, and runs a background walker that probes recorded sharers and clears
the presence that silent clean evictions leave stale. It is built in ASAP7 at
943 ps (1.06 GHz) at SS 0.63 V 100 C, flat, with 16 `fakeram_256x128` macros
(12 ways) in a 4:1 strip between the home node (south) and the snoop network
(north).

![Slice after the clock tree](doc/images/cts.png)

The picture is the placed slice with its clock tree (run C2, `make
cts_image`): the 16 SRAMs along the north edge, the logic packed in the
central gap between bank 1 and bank 2.

The specification is `doc/spec.rst`, everything seen at the ports and
registers is `doc/interface.rst`, and the review table is
`doc/design_review.rst`.

## Targets and results

Figures come from the runs named in the last column (`runs/runs.csv`
lists them, `runs/*.rst` records each). The first pass has reached global
routing without overflow (run R1), but not a routed database, so nothing is
timed with extracted parasitics yet.

| target | specification | measured | run |
|---|---|---|---|
| main clock `clk` | 943 ps, setup uncertainty 28 ps, hold 8 ps, SS 0.63 V 100 C with OCV | after the tree and repair: WNS -42.0 ps, TNS -3.03 ns (flow's view, placement parasitics); -26.1 ps, TNS -3.17 ns at global routing after its repair (-179 ps before) | C2, R1 |
| hold, also at FF | no negative slack | +8.1 ps in the flow's view after the tree, both corners loaded; not signed off | C2 |
| ring clock `ring_clk` | 100 MHz, asynchronous | crossings listed and found by `signoff` (`crossings` passes on the tree's netlist) | L1 |
| scan shift | 100 MHz on every clock | met at placement (WNS 0); all 16 chains shift (`make scan_flush`) | P4, CI |
| port budgets | lookup 40%, probe 45%, ring 50% | in the SDC; the early sign-off's `sdc`, `constrained` and `exceptions` pass | CI |
| lookup latency | at most 7 cycles | 6 cycles (`bench_lookup_latency_cycles`) | SO1 |
| lookup rate | one per cycle spread across banks (at least 99%) | 100% (`bench_lookup_rate_pct`) | SO1 |
| outline | about 4:1 | core 538 x 134 um, 4.0 | C2 |
| starting utilization | 46% | 44.3% effective at the floorplan, 46.3% after the tree (`signoff` placement) | P4, C2 |
| pin sides | home node south, snoop network north, ring, clocks and scan west | all ports on their edges (`make check_floorplan`) | CI |
| signal layers | M1 to M7 | global routing on M2 to M7, no overflow; not detail-routed | R1 |
| static IR drop | 3% per rail at 3 mW per macro | not run: needs the routed database | open |
| SLVT share | at most 28% of cells | 2.06% after the tree (`make check_vt`) | C2 |
| cells | about 50,000 (12 to 16 ways) | 62,857 at 12 ways, synthesized; 70,255 logic cells after the tree | L1, C2 |
| I/O ECO revision | lookup at 50%, probe pins in the east fifth | not started | open |

SO1 is `signoff run --only lock,design,bench,coverage,mutants,goals` on
commit 9ec89d9's RTL: all twelve bench runs pass, 27 of 30 and 18 of 20
mutants are caught, and 99.6% of lines and 99.0% of branches are covered;
its figures are in `runs/signoff.csv`. L1 is three `signoff` runs of the
committed configuration with `files.odb` pointed at the clock-tree database
(`4_cts.odb`, with the net renaming of `flow/pre_final_report.tcl` applied):
`size`, `equiv`, `gatesim`, `structure`, `crossings`, `placement` and
`macros` pass there, and `rtl` fails (see `signoff/pending`). C1, C2 and R1
are recorded in `runs/C1-clock-tree.rst` and `runs/R1-route.rst`.

The design is **not signed off**. No whole `signoff` run on a routed
database has been made, and `signoff/pending` lists every check that has not
passed on one, with its figure and cause. The project's own clock check fails
too: 138 ps of register skew (limit 60 ps), 648 ps of insertion delay (limit
400 ps), and 12 of 16 SRAMs outside the 25 to 55 ps lead that the plan asks
for. The locked limits of the I/O ECO revision keep the lookup budget at
40%, where the specification asks for 50% in that revision.

## RTL freeze

The RTL (`rtl/`, and the file list in `design.json`) is frozen at commit
0d65e08, the packed event counter array that the first full pass's `rtl`
check called for (run L1). From that commit on, an RTL change needs a reason
from a report, a review finding or a failing test, and its commit message
names it. The testbench, the flow, the constraints and the sign-off
configuration are not frozen.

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
| `make place`, `make cts`, `make final` | the flow under `build/flow` to placement, to the clock tree, and to the routed database and GDS |
| `make scan_flush`, `make reset_xcheck` | shift through every scan chain of a database (`SCAN_ODB`), and the four-state reset simulation of the synthesized netlist; each with a `_case` target that must fail on a bad input |
| `make check_vt`, `make check_clock` | SLVT share, and clock skew, insertion delay and SRAM lead of a database (`CHECK_ODB`, `CHECK_CORNER`); each with a `_case` target |
| `make model` | the two Murphi models (outside CI, about 8 minutes) |
| `make signoff` | the flow to GDS, the whole sign-off run, and the project's own checks on the final database (`make own_checks`) |

`build/` is a scratch folder; every result rebuilds from the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, reference model, harnesses of the scan and reset simulations, simulation models of the kit's macro and clock gate |
| `model/` | Murphi models of the probe protocol and of the pipeline |
| `flow/` | ORFS configuration, SDC by mode, floorplan, pin, power-grid and scan scripts |
| `scripts/` | the project's own checks: placement, floorplan and scan targets, scan shift, four-state reset, SLVT share, clock tree, and CI |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the project's own checks must reject |
