Route with the SRAM clock taps outside gated trees (R14, SO14)
==============================================================

SO13 found two of bank 3's SRAMs clocked behind bank 3's write gate: SRAM
clock branch 8 had taken its tap on a buffer below the gate's clone. The
branch rule now skips every buffer behind a clock gate (commit 6aa2dfe),
and the tree stage reruns when ``flow/sram_clock.tcl`` changes. R14 is the
flow of commit fed7bfc on 8 threads from R13's placement, so synthesis,
floorplan, placement and the register tree are R13's, and only the SRAM
branches differ. Its ten branches tap nets of the register tree above the
leaves (``clknet_1_0_0`` to ``clknet_4_10_0``) and none behind a gate.

The tree stage took 84 minutes, 53 of them in hold repair. The leaf
balance was R13's to the buffer (latest leaf 585.3 ps, 2,061 delay
buffers). Global routing took 18.5 minutes and ended without overflow,
with 118 gcells over after five rounds (R13: 105). The detailed router
ended without a violation after seven passes, in 56.7 minutes at 19.1 GB,
with no antenna violation:

=====  ==========  =========  ==========
pass   R14         time       R13
=====  ==========  =========  ==========
0      24,277      16.7 min   24,537
1      3,356       17.0 min   3,559
2      2,306       9.6 min    2,670
3      38          3.0 min    30
4      10          0.3 min    3
5      10          0.0 min    3
6      0           1.1 min    0
=====  ==========  =========  ==========

The run was started with ``FLOW_ECO=1``. Its ECO stage was stopped as it
began and the stock final stage was run instead, so R14 is the routed
database as ORFS leaves it, without repair after routing.

Sign-off (SO14)
---------------

``signoff run signoff/sf_slice.toml --record -j 4`` on R14 took about 80
minutes. The tap fix holds: equivalence, the 24 netlist runs of the bench,
power and IR now pass, and the RTL comparison passes with the registers
that synthesis recoded or renamed listed under ``[[retimed]]`` (654 of
36,561 compare points rest on 20,000 random cycles). Those five checks
failed in SO13 only through their pending rows, which are removed. DRC,
LVS, routing, mutants and the bench pass as before. What stays open:

==========================  =====================  =====================
figure                      SO13 (R13)             SO14 (R14)
==========================  =====================  =====================
setup, func SS              -238.2 ps, 1,894       -187.3 ps, 1,535
TNS, func SS                -103.5 ns              -81.4 ns
hold, func FF               -59.6 ps, 338          -68.3 ps, 963
hold, func SS               -11.0 ps, 10           -13.3 ps, 9
slew over 320 ps, SS        189 pins               266 pins
clock-pin slew at TT        130.8 ps, 62 pins      119.5 ps, 64 pins
port register skew          within 47.15 ps        54.3 ps, 32 of 224
power, workload             not measured           120.6 mW
IR drop                     not measured           0.90% (6.3 mV)
==========================  =====================  =====================

The worst setup path now runs from R3 to R4 (``r3_east_data[212]`` to
``r4_tag_word[180]``), and the update queue's bypass tag words follow at
-171.7 ps on 385 endpoints. The same placement and register tree give
both runs, so the spread between them is routing alone, which also moved
the port registers' clock out of their window. The worst hold path runs
from the queue's drain choice into an entry register's scan input, whose
clock arrives late behind the entry's gate.

``make own_checks`` on R14: floorplan (23 items), scan flush of the 16
chains, four-state reset and SLVT share (3.05%) pass, each with its bad
case failing. The clock check with R14's SPEF fails:

==========================  ==============  ==============
clk at the registers        SS              FF
==========================  ==============  ==============
skew                        123.5 ps        122.1 ps
insertion                   658.5 ps        468.9 ps
SRAM input hold             +24.5 ps        -30.6 ps
SRAM output setup           -91.0 ps        +169.5 ps
==========================  ==============  ==============

``make handoff REVISION=sf_slice`` then wrote every view of its manifest
from R14 (scripts at commit fed7bfc): GDS, LEF abstract, the two netlists,
pin table, SPEF, the SDC of both modes, and Liberty models at SS and FF.

Not run on R14: the routed-database ECO stage (``FLOW_ECO=1``).
