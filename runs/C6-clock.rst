Clock trunk and leaf balance (C6a, C6)
======================================
The clk tree now starts with a trunk of four LVT BUFx24 placed by script from
the clk pin on the west edge along the top of the south band (y 49.1 um, just
below the SRAM row) and up into the central gap, ending at the middle of the
clock's sinks (203, 69 um). Its nets carry a non-default rule of double width
and spacing on M5 to M7, and every clock net above the leaves is routed on M5
to M7. The tree builder then works below the trunk's end only. Every clock gate
and clone is an LVT ICGx5, and after the tree the leaves that come early get
BUFx2 delay buffers ahead of their drivers until every register is within
50 ps of the latest one. The SRAM branches are built and tuned as before, on
top of the new tree, and may take their tap from the trunk.

C6 made the tree stage with its repair (ORFS do-cts through `make cts`, 4
threads) from R6's placed database (P6), with the changed `flow/pre_cts.tcl`, `flow/post_cts.tcl`,
`flow/sram_clock.tcl`, the new `flow/clock_trunk.tcl` and one line of
`flow/config.mk` (`CTS_BUF_LIST` now BUFx12, BUFx16f and BUFx24, all LVT).
Every figure below was read with placement parasitics (clock wires estimated
on M5), so it compares with C5's own figures, not with R6's SPEF.

## Flow

| step | where | what it does |
|---|---|---|
| gate size | `flow/pre_cts.tcl` | every ICG and clone swapped to ICGx5_ASAP7_75t_L |
| trunk | `sf_clock_trunk` | BUFx24 at most 100 um apart, SRAM gap and row bottom found from the SRAMs, start from the pin's position; all sinks of the port's net move to the last net |
| rules | `flow/pre_cts.tcl` | `create_ndr -name CLK_2W2S -width {M5:M7 *2} -spacing {M5:M7 *2}`, `assign_ndr` on each trunk net, `set_routing_layers -clock M5-M7` |
| tree | `CTS_ARGS` set in `flow/pre_cts.tcl` | `clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list {BUFx12 BUFx16f BUFx24} -macro_clustering_size 8 -macro_clustering_max_diameter 40 -clk_nets {trunk end, ring_clk, 262 gated nets}` |
| leaf balance | `sf_leaf_balance 50.0 BUFx2_ASAP7_75t_L 4` in `flow/post_cts.tcl` | `insert_buffer -load_pins` on the clock input of each early leaf's driver; step measured each round |
| SRAM branches | `flow/sram_clock.tcl` | unchanged, except that the balance buffers are no taps |

With `-clk_nets` the builder balances nothing across the listed nets (its
CTS-0036 reported 0 delay buffers), which is why the leaf balance exists. The
gated nets must be listed, or they get no tree: with them left out and ICGx4
gates driving their registers directly, clock-pin slew reached 297 ps at SS.

## Tree alone

Tree step on R6's placed database without repair, read at SS by a probe
script outside the repository (latency of every clk register clock pin):

| probe | change | clk min, mean, max (ps) | skew (ps) |
|---|---|---|---|
| C5's database | R6's tree | 421, 477, 545 | 124 |
| A | trunk of five BUFx24 (63 um apart), tree from BUFx12, ICGx1 | 454, 488, 553 | 99 |
| C | A with BUFx12, BUFx16f, BUFx24 and register clusters of 30 within 60 um | 414, 480, 554 | 140 |
| D | four trunk buffers (84 um apart), three buffer sizes, ICGx3 LVT | 416, 453, 514 | 98 |
| E | D with `-balance_levels` and register clusters of 20 within 50 um | 417, 454, 514 | 96 |
| F | D with gate clusters within 40 um | 416, 453, 513 | 97 |
| G | F with ICGx5 LVT and gate clusters of up to eight | 416, 446, 504 | 88 |
| I | G with the trunk's end split twice along x into four taps | 393, 484, 549 | 157 |
| J | G, then the leaf balance | 454, 466, 504 | 50 |

The trunk alone is no faster than the builder's own root buffering in this
estimate: its end is reached at 178 ps (trunk buffer outputs 37.5, 87.6,
137.8 and 178.5 ps), where C5's root buffer in the gap was at 174 ps. The
estimate uses M5 at single width (19.3 ohm/um) for the trunk too, which the
double-width M6 route will beat, so the trunk's real delay needs global
routing to read. What moved the tree was the gate size (into a BUFx24,
about 70 ps from the feeding buffer for ICGx1 and 50 for ICGx5), the larger
tree buffers and the balance.

## Results after the stage

`make check_clock CHECK_ODB=build/flow/results/asap7/sf_slice/base/4_cts.odb`
at both corners, and the same probe script on C5's and C6's `4_cts.odb` for
port registers, TT slew and the SRAM paths (all placement parasitics):

| figure | C5 | C6 |
|---|---|---|
| clk insertion at SS (max) | 545.3 ps | 509.5 ps |
| clk min, mean at SS | 421.0, 476.5 ps | 459.5, 472.4 ps |
| clk register skew at SS | 124.4 ps | 50.0 ps |
| clk insertion at FF | 352.0 ps | 352.8 ps |
| clk register skew at FF | 83.9 ps | 51.4 ps |
| clk register skew at TT | 98.9 ps | 49.0 ps |
| ring_clk skew at SS, FF | 49, 42 ps | 40.8, 38.1 ps |
| port register skew at SS (bar 47.2 ps) | 68.8 ps | 37.0 ps |
| port register skew at TT | 60.7 ps | 38.3 ps |
| port register skew at FF | 55.5 ps | 39.8 ps |
| clock-pin slew at TT, worst | 69.9 ps, 16 pins over 60 | 65.7 ps, 3 pins over 60 |
| SRAM leads at SS in 25 to 55 ps | 14 of 16 (31.4 to 65.9) | 13 of 16 (-4.2 to 57.9) |
| SRAM leads at FF | 6.5 to 25.6 ps | -2.9 to 41.8 ps, 14 of 16 in 25 to 55 |
| SRAM input hold at FF | +14.7 ps | +15.1 ps |
| R2 to R3 setup at SS | +290.2 ps | +267.0 ps |
| SRAM read setup at SS, any endpoint | +229.8 ps | +207.4 ps |
| SRAM write setup at SS | +98.5 ps | +163.8 ps |
| setup WNS, TNS at SS | -53.1 ps, -9.26 ns | -40.7 ps, -7.69 ns |
| hold WNS at FF | +6.9 ps | +11.7 ps |
| hold buffers (RSZ-0032) | 1,926 | 1,600 |
| cells named hold* | 1,926 | 2,095 |
| delay-cell chain cells | 6 | 19 |
| clock cells added | | 4 trunk, 725 balance, 48 SRAM branch |
| stage time | 16:09 on 8 threads | 27:51 on 4 threads |

The setup figures are the probe's totals over every endpoint; the repair's
own table ended at -40.4 ps on `u_waycheck.r4_tag_word[309]` with 672
endpoints failing (C5: -53.6 ps, 642). The hold repair found 2,067 failing
endpoints and logged 1,600 buffers, but the database holds 2,095 cells named
hold*; the difference was not traced. The chains left no endpoint negative.
In the stage, the tree took 71 s, setup repair 128 s and hold repair 547 s;
the balance took 318 s in probe J (2 threads).

The check still fails insertion at SS (509.5 ps against 400) and three SRAM
leads; it passes skew at both corners and insertion at FF.

## Port registers

Port registers were taken as sign-off does: the capture pins of every path
from an input port other than a clock, and the launch pins of every path to
an output port (230 pins here). Offsets from the mean of all clk registers:

| corner | earliest | offset | latest | offset |
|---|---|---|---|---|
| SS | `u_probe_response.check_data[14]` | -8.9 ps | `u_bank_0.presence_word[79]` | +37.0 ps |
| TT | `u_probe_response.check_data[14]` | -9.5 ps | `u_bank_0.presence_word[79]` | +38.3 ps |
| FF | `u_probe_response.check_data[14]` | -9.8 ps | `u_bank_0.presence_word[79]` | +39.8 ps |

Bank 0's write-enable registers, the latest port registers in C5 (+68.8 ps),
are no longer at either end. The latest registers of all are bank 0's
presence words (503.9 ps at SS before balancing), behind their write gate's
clones at x 128 um, which the gate clusters reach from the gap over leaf
nets of about 110 um (probe G). They set the insertion delay, since the balance only
delays.

## SRAM branches

Seven branches met their targets within 8 ps. Branches 5 and 6 moved to the
trunk (`clk_trunk_net_3` and `clk_trunk_net_2`). Branch 7, bank 3's
outermost channel (tag SRAMs 0 and 1, x about 516 um), stayed on the gap's
first tree net and is 49 ps late: no tap leaves room for the 310 um of
branch east of the trunk's end. Its two SRAMs lead by -3.1 and -4.2 ps at SS and
-1.9 and -2.9 ps at FF. Hold at the SRAM inputs still met the 15 ps margin
at FF (+15.1 ps), R2 to R3 setup starts at bank 3's tag SRAM 0
(+267.0 ps, 23 ps less than C5), and write setup gained 65 ps. From SS to
FF each lead now falls by at most 18 ps.

## Not done

- No global routing or SPEF of C6, so the routed insertion, skew and TT
  slew (R6: 163 ps on bank 3's tag-word registers) are unknown. In C5's own
  database that slew read 69.9 ps with placement parasitics, so these
  estimates do not show the routed problem.
- Insertion at SS is 110 ps over the limit. A second trunk arm east along
  the band, or a tap from the trunk for the bank write gates at the west
  end, would shorten the latest leaves and give branch 7 an earlier tap.
- The global routing's reaction to every non-leaf clock net on M5 to M7 was
  not read.
- The floorplan change (3.5% smaller die, read buses combined per side) has
  not been run; the scripts find the pin, the SRAMs, the gap, the gates and
  the nets by query.

C6 on the new placement
-----------------------

C6 ran the same tree stage (``make cts``, 8 threads, 35 minutes) on P10,
the placement of the changed RTL on the smaller floorplan. ``make
check_clock`` on its database, with placement parasitics:

=============================================  ==========  ==========
figure                                         SS          FF
=============================================  ==========  ==========
clk insertion (max)                            548.4 ps    392.3 ps
clk register skew                              69.8 ps     58.7 ps
ring_clk skew                                  29.8 ps     29.0 ps
SRAM input hold                                +66.4 ps    +14.1 ps
SRAM input setup                               +47.7 ps    +342.5 ps
SRAM output setup (R2 to R3)                   +100.3 ps   +347.3 ps
SRAM leads (reported)                          26.4 to     20.1 to
                                               85.9 ps     63.3 ps
=============================================  ==========  ==========

The trunk reached 3,618 sinks at its end over 257 um; 236 gate clones were
added; the leaf balance ran three rounds (625, 124 and 4 leaf nets before
524.9 ps). Hold repair put 3,198 buffers, and the setup repair ended at
-265.6 ps on 1,292 endpoints. The worst paths end at clock-gate enables of
the update queue's entries: ``u_waycheck.push_presence_write`` reaches
``u_update_queue.g_entry[14].u_gate.gate_cell_clone8/ENA`` through a
``BUFx2`` that drives 16 gate enables at 84.8 fF, with 938 ps of slew at the
pin and 149 ps of library setup time, against a gate clock at 288 ps where
the launching register's is at 518 ps. The enable nets of the cloned gates
were left unrepaired after the clones were placed, and the leaf balance
widened the distance between gate and register clocks. The repair at global
routing (``repair_design``, then ``repair_timing``) is the next to see it.
