Timing repair at global routing (R16 to R18)
============================================

R15 left the current RTL at global routing with -255.6 ps of setup at SS
and -98.7 ps of hold at FF, on a tree whose routed leaves spread 174.7 ps.
Until now the flow skipped the repair after global routing, because its
incremental route stopped with GRT-0116 on every tree since P7, and left
the repair to the ECO on the routed database (``FLOW_ECO=1``), which routes
the whole design a second time. On R12 that ECO gained 53.6 ps of setup.

R16 started that path on R15's global route: the detailed route with the
ECO after it. It was stopped in the router's third pass, because the two
runs below showed a cheaper way and the cores were needed for them. Its
first pass left 15,351 violations.

The first repair at global routing (R17)
----------------------------------------

``flow/eco.tcl`` now also runs on the global route (``ECO_STAGE=grt``). It
reads the clock arrivals of the global route, sets them as ideal latencies,
repairs slew, setup by sizing, and hold with data nets estimated from
placement, and routes the whole design globally again. It took 12 minutes
on 6 threads, and the route ended with no overflow::

  [INFO RSZ-0038] Inserted 127 buffers in 94 nets.
  [INFO RSZ-0051] Resized 81 instances: 13 up, 0 up match, 0 down, 68 VT
  [INFO RSZ-0032] Inserted 458 hold buffers.
  instances added, moved or changed: 993

Rerun from the committed script on the same input (6 threads), it gave
the same 82,217 instances with the same masters and places. The slack
printed inside that session after the route was wrong: hold read -484.2
ps at SS where a new session on the saved database reads -4.6 ps. Latencies
had been set on the sink pins and taken off again. The script no longer
prints it.

R17 routed that database to zero violations in 47.2 minutes (23,205,
3,209, 2,197, 29, 0; 19.2 GB on 8 threads). Its whole sign-off run, SO17,
passed equivalence, the netlist runs, power (119.6 mW), IR, the comparison
with the RTL, DRC, LVS, routing and mutants. Setup at SS missed by 150.2 ps
on 851 endpoints and hold at FF by 40.8 ps on 135.

Where the first repair fell short
---------------------------------

At global routing after the first repair, setup still missed by 149.0 ps
(R4 decode 288 endpoints, bank write registers 48, R3 17, with 1,039 in
all). The worst path starts at an R3 flop that was not sized up::

  534.3 ^ u_waycheck.r3_west_data[319]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  713.7 ^ u_waycheck.r3_west_data[319]$_DFF_P_/QN   15.0 fF  241.6 ps slew
  807.1 ^ place23113/Y (BUFx2_ASAP7_75t_L)          33.1 fF  226.1 ps slew
  ...
  1529.9 v u_waycheck.r4_tag_word[258]$_DFF_P_/D    -149.0 slack

The placement estimate reads such nets shorter than the global route, so
the repair saw the path as met (its own figure after the repair was +5.3
ps), and both slews stay under the 240 ps that the design repair aims at.

The second repair (R18)
-----------------------

``flow/grt_timing.tcl`` times the design on the global route itself, with
the clock propagated through its routed tree, so no latency is annotated.
It repairs setup by sizing, Vt and pin swaps alone (no net is added), puts
delay-cell chains (``sf_hold_chains``) ahead of hold endpoints under 10 ps,
and routes the changed nets incrementally::

  [INFO RSZ-0051] Resized 1315 instances: 102 up, 0 up match, 0 down, 1213 VT
  hold chains: 174 endpoints below the 10 ps margin
  hold chains: 302 delay cells put, 0 endpoints still negative

The resizer's own hold repair was tried first in that session and left
out: it went on past 1,500 iterations at one endpoint 3.5 ps short of its
20 ps margin, putting in and taking out buffers. The setup repair gave the
same 1,315 cells on 6 and on 8 threads.

Slack with global-route parasitics, each read in a session of its own:

=======================  ==============  ==============  ==============
                         R15 (no repair)  first repair    second repair
=======================  ==============  ==============  ==============
setup WNS at SS          -255.6 ps        -149.0 ps       +10.8 ps
setup TNS at SS          -54.8 ns         -29.7 ns        0
failing endpoints (SS)   1,541            1,039           0
hold WNS at SS           -47.2 ps         -4.6 ps         +11.0 ps
hold WNS at FF           -98.7 ps         -40.3 ps        -4.1 ps
failing endpoints (FF)   416              164
=======================  ==============  ==============  ==============

R18 routed the second repair's database to zero violations in 59.2
minutes (23,329, 3,205, 2,124, 41, 1, 1, 0; 19.4 GB on 8 threads, beside
SO17). Its whole sign-off run SO18 and
``make check_clock`` on its SPEF read:

======================================  ===================  ===================  ===================
                                        SO14 (R14)           SO17 (R17)           SO18 (R18)
======================================  ===================  ===================  ===================
setup at SS, func                       -187.3 ps on 1,535   -150.2 ps on 851     -52.1 ps on 40
setup TNS at SS                         -81.4 ns             -26.3 ns             -0.53 ns
hold at FF                              -68.3 ps on 963      -40.8 ps on 135      -11.3 ps on 14
hold at TT                              -45.7 ps on 129      -15.4 ps on 14       met
hold at SS                              -13.3 ps on 9        -1.6 ps on 1         met
slew over 320 ps at SS                  266 pins             309 pins             269 pins
clk skew (check_clock, SS / FF)         123.5 / 122.1 ps     151.4 / 131.7 ps     149.4 / 130.1 ps
clk insertion (SS / FF)                 658.5 / 468.9 ps     634.2 / 453.6 ps     631.6 / 451.1 ps
SRAM input setup at SS                                       -61.2 ps             +27.7 ps
SRAM input hold at FF                   -30.6 ps             -11.5 ps             -11.3 ps
======================================  ===================  ===================  ===================

Endpoint classes at SS (setup) and FF (hold) in the sign-off runs, as
failing endpoints and worst slack in ps:

============================  ==============  ==============  ==============
class                         SO17 setup      SO18 setup      SO18 FF hold
============================  ==============  ==============  ==============
queue to bank write words     138, -150.2     39, -52.1       1, -4.3
R4 (decode)                   279, -125.6     0               0
R3                            13, -48.6       0               1, -6.2
R5 and the R6 push            123, -21.6      0               0
queue entries                 197, -43.2      1, -10.2        3, -3.8
queue, other registers        7, -71.8        0               0
bypass words                  10, -55.9       0               0
walker                        35, -42.2       0               1, -0.5
bank, other (SRAM inputs)     20, -61.2       0               6, -11.3
way-check and other           29, -96.8       0               2, -7.7
all                           851             40              14
============================  ==============  ==============  ==============

What is left of setup is one class, the drain from the update queue into
a bank's write words. The worst path starts at bank 0's drain choice
register, which drives five placement buffers in a row (fan-out 8, 14, 6,
22, 14, 15) to the 16:1 select of every tag word bit, 754 ps of data::

  0.5316 ^ u_update_queue.g_bank[0].bank_oldest[4]$_SDFF_PN0_/CLK (SDFHx4_ASAP7_75t_R)
  0.7346 ^ place26385/Y (BUFx5_ASAP7_75t_L)    14   44.96 fF
  0.9385 ^ place26371/Y (BUFx5_ASAP7_75t_L)    22   44.36 fF
  1.2176 ^ place26369/Y (BUFx2_ASAP7_75t_L)    15   22.85 fF
  1.3918 v u_bank_0.tag_word[81]$_DFF_P_/D     -0.0521 slack

Its cause is the fan-out of one select register across the whole write
word. Copies of the drain choice, each serving a slice of the word and
placed with it, would take it off, as would the setup repair's buffering,
which both repairs leave out. The clock is not better than R14's: skew at
SS is 149.4 ps, with the tree of R15's placement. The hold misses at FF are
at SRAM data inputs and scan inputs behind late leaves.

Both repairs now run in the flow's global-route stage (``make grt``), in
sessions of their own, before the detailed router. The post-route ECO
stays available with ``FLOW_ECO=1`` and is off by default.

The I/O ECO ran on R18 as E20 (``make eco_io`` with its work folder on
R18, 8 threads): 155 buffers and 12 resized cells, every signal net routed
again to zero violations (23,191, 3,293, 2,168, 38, 7, 7, 0). ``make
eco_checks`` passes on it, and each bad case fails. No sign-off run and no
``make eco_ports`` have read E20 yet.
