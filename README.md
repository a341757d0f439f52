# Hepatica-SF snoop-filter slice

`sf_slice` is one of four address-interleaved slices of an application
processor's snoop filter. It records which of six agents (four CPU clusters,
GPU, NPU) may hold each line, answers one lookup per cycle from the home-node
pipeline, and runs a background walker that probes recorded sharers and clears
the presence that silent clean evictions leave stale. It is built in ASAP7 at
943 ps (1.06 GHz) at SS 0.63 V 100 C, flat, with 16 `fakeram_256x128` macros
(12 ways) in a 4:1 strip between the home node (south) and the snoop network
(north).

![Placed slice](doc/images/place.png)

The specification is `doc/spec.rst`, everything seen at the ports and
registers is `doc/interface.rst`, and the review table is
`doc/design_review.rst`.

## Targets and results

Figures come from the runs named in the last column (`runs/runs.csv`
lists them, `runs/*.rst` records each). Nothing is routed yet, so setup is
judged at placement with ideal clocks and placement parasitics.

| target | specification | measured | run |
|---|---|---|---|
| main clock `clk` | 943 ps, setup uncertainty 28 ps, hold 8 ps, SS 0.63 V 100 C with OCV | placement WNS -4.45 ps, TNS -32.7 ps (func, SS, ideal clocks) | P4 |
| hold, also at FF | no negative slack | not yet timed (no clock tree) | open |
| ring clock `ring_clk` | 100 MHz, asynchronous | met at placement (crossings bounded to 943 ps) | P4 |
| scan shift | 100 MHz on every clock | met at placement (WNS 0) | P4 |
| port budgets | lookup 40%, probe 45%, ring 50% | in the SDC; the early sign-off's `sdc`, `constrained` and `exceptions` pass | E1 |
| lookup latency | at most 7 cycles | 6 cycles (`bench_lookup_latency_cycles`) | B1 |
| lookup rate | one per cycle spread across banks (at least 99%) | 100% (`bench_lookup_rate_pct`) | B1 |
| outline | about 4:1 | core 538 x 134 um, 4.0 | P4 |
| starting utilization | 46% | 44.3% effective at the floorplan (sized for 46% with the tree and repair) | P4 |
| pin sides | home node south, snoop network north, ring, clocks and scan west | all ports on their edges (`make check_floorplan`) | P4 |
| signal layers | M1 to M7 | MAX_ROUTING_LAYER M7; not routed | open |
| static IR drop | 3% per rail at 3 mW per macro | not run | open |
| SLVT share | at most 28% of cells | 0.2% at placement | P4 |
| cells | about 50,000 (12 to 16 ways) | 62,598 at 12 ways, synthesized (69,069 at 16) | P4, S1 |
| I/O ECO revision | lookup at 50%, probe pins in the east fifth | not started | open |

B1 is `signoff run --only lock,design,bench,mutants,coverage` on commit
29e65e3 in the CI script: all twelve bench runs pass, 27 of 30 and 18 of 20
mutants are caught, and 99.6% of lines and 99.0% of branches are covered. E1
is `signoff run --early` on P4's placed database in the same CI run. P4 is
the placement of that run (`runs/P4-placement.rst`).

The design is **not signed off**: no whole `signoff` run has been made yet,
and nothing is routed. `signoff/pending` lists one item that the command
cannot see: the locked limits of the I/O ECO revision keep the lookup
budget at 40%, where the specification asks for 50% in that revision.

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, asap7
platform), Verilator 5, Icarus Verilog and KLayout, and `rumur` (Debian
package) for `make model`.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks (the test command that CI runs): lock, RTL bench with mutants, the flow through global placement with its checks, the early sign-off on the placed database, and the floorplan and scan targets |
| `make bench` | the testbench on the RTL through `signoff` |
| `make place` | synthesis, floorplan, power grid, scan and global placement under `build/flow` |
| `make model` | the two Murphi models (outside CI, about 8 minutes) |
| `make signoff` | the whole sign-off run |

`build/` is a scratch folder; every result rebuilds from the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, reference model, simulation models of the kit's macro and clock gate |
| `model/` | Murphi models of the probe protocol and of the pipeline |
| `flow/` | ORFS configuration, SDC by mode, floorplan, pin, power-grid and scan scripts |
| `scripts/` | the project's own checks (placement, floorplan and scan targets, CI) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the project's own checks must reject |
