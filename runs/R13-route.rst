Route with the deeper gate tree (R13)
=====================================

R13 is the flow of commit c01c440 on 8 threads, from R11's placement: the
clock gate clones clustered by up to four within 20 um (CK1 record) and the
clock trunk's rule at the default width on M5 to M7. Synthesis, floorplan
and placement are R11's.

The tree stage took 78 minutes, 25 more than R12's, nearly all in hold
repair (3,329 s against 1,445 s). The leaf balance put 2,061 delay buffers
(R12: 1,659)::

  [INFO FLW-0938] leaf balance round 0: latest 585.3 ps, 760 leaf nets before 535.3 ps
  [INFO FLW-0939] 2061 clock leaf delay buffers

Global routing took 14.7 minutes and ended without overflow after ten
rounds, with 105 gcells over after five (R12: 126). The detailed router
ended without a violation after seven passes, in 51.4 minutes at 18.7 GB,
with no antenna violation. The final stage took 10 minutes.

=====  ==========  =========  ==========
pass   R13         time       R12
=====  ==========  =========  ==========
0      24,537      19.7 min   24,548
1      3,559       18.5 min   3,615
2      2,670       9.5 min    2,501
3      30          2.9 min    37
4      3           0.1 min    5
5      3           0.0 min    5
6      0           0.7 min    0
=====  ==========  =========  ==========

The clock against R12, from ``make check_clock`` with each run's SPEF:

==========================  ==============  ==============
clk at the registers        R12             R13
==========================  ==============  ==============
skew at SS                  234.0 ps        116.8 ps
insertion at SS             742.1 ps        661.6 ps
skew at FF                  222.0 ps        109.5 ps
insertion at FF             551.7 ps        465.2 ps
skew at global routing, SS  217.0 ps        107.6 ps
==========================  ==============  ==============

The SRAM input checks pass at SS (hold +26.5 ps, setup +70.1 ps) and the
SRAM input hold misses at FF by 29.8 ps at ``u_bank_0.g_tag[2]``. The SRAM
output to the walker's candidate registers misses setup at SS by 116.7 ps.
The skew is halved but still twice the 60 ps limit, and the insertion is
over the 400 ps limit at both corners.

Own checks on R13's final database (``make own_checks``): the floorplan
check and its bad case, the scan flush (16 chains, 865 shifts) and its bad
case, the four-state reset check and its bad case, and the SLVT share (3.12%
of 74,575 logic cells) with its bad case pass. ``check_clock`` fails as
above.

Whole sign-off run (SO13)
-------------------------

``signoff run signoff/sf_slice.toml --record -j 8`` on R13's final
database. What failed, with the tool's lines:

``equiv`` and ``gatesim`` fail on a fault of the tree stage::

  fail macros: 2 of 2224 macro inputs differ from the synthesised netlist:
    u_bank_3.u_presence.u_macro/clk, u_bank_3.g_tag[2].u_tag.u_macro/clk
  note: 1 registers of the final netlist have no partner: u_bank_3.u_write_gate.gate_cell_clone8

SRAM clock branch 8 had taken its tap from
``clknet_0_u_bank_3.u_write_gate.gated_clk_clone8``, a net of buffers
inside the tree of bank 3's write gate. The tap rule admitted any net of
clock buffers that drives only buffers, and the deeper gate tree made such
nets inside gated trees candidates. Two SRAMs of bank 3 were then clocked
only when bank 3 wrote, and the netlist simulation reads wrong words in
bank 3 (``BENCH FAIL lookup read_shared ... (bank 3 set 110 ...) seen
status=2``) in 12 of its 24 runs. The tap rule now excludes every buffer
that a clock gate drives (commit 6aa2dfe). On R13's final database it keeps
38 taps and flags the three buffers of branch 8. No flow has run with it
yet, so R13 is not a usable database.

``slack``: setup at func SS -238.2 ps on 1,894 of 24,322 endpoints (TNS
-103.5 ns). The worst path is now mostly data: from
``u_update_queue.entry_valid[15]`` to ``u_update_queue.g_macro[2].word[4]``
in 1,083 ps, through an AND3x1 that drives 21.8 fF at 344 ps of slew, with
64 ps of launch-to-capture skew. Hold at FF -59.6 ps on 338 endpoints (R12:
-141.9 ps on 801), worst at ``u_update_queue.g_entry[6].bank[1]/SI``; at SS
-11.0 ps on 10 port inputs (``probe_rsp_data[19]``).

``electrical``: slew over 320 ps on 189 pins at SS, 31 at TT and 19 at FF,
worst 539.5 ps at ``place24066/A``. No repair has run on the routed nets.

``power`` and ``ir`` stop on the same fault: the workload fails on the
final netlist, so there is no activity to read.

``rtl`` fails on 60 of 11,194 registers whose next states differ from the
RTL. Besides the two gated SRAM clocks, every difference comes through
registers that synthesis merged or recoded and that have no partner, among
them ``u_walker.phase`` and ``u_ingress.walker_operation[58]``. SO12 did not
reach this check, and SO6 passed it on the RTL before the changes of
commits 9349025 and 7d9a22f. The names are not yet kept, nor listed as
retimed.

``clocks``: clock-pin slew at TT over 60 ps on 62 of 11,183 pins, worst
130.8 ps at ``u_bank_1.presence_word[67]/CLK`` (R12: 80 pins, 144.9 ps).

``drc`` passes on its 152 sampled windows. It fails only on the stale
pending row, which goes. The trunk's M7.W.3 markers of R12 are gone, and
113,754 markers lie in the 16 rules that stock blocks break too. A second
draw (``signoff run --only drc --seed 2``, 152 other windows, 23 minutes on
8 cores) passes as well, with 115,850 markers in the stock rules.

Passed: lock, size, design, structure, placement, grid, crossings, bench
(16 runs), lvs, macros, coverage, parasitics, corners, routing, exceptions,
constrained, sdc, mutants and goals. The figures went to
``runs/signoff.csv`` (``--record``).

What is next: run the flow again from the tree stage with the tap rule
fixed, then the routed-database ECO (``FLOW_ECO=1``) on its route, and keep
the merged and recoded registers' names for the ``rtl`` check.
