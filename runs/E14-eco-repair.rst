Timing ECO on a routed database (E14 to E18)
=============================================

The routed-database ECO (``flow/eco.tcl``, ``FLOW_ECO=1``) had been tried
only on the tree stage's database (E12). These tries ran it on R12's routed
and filled database (``5_3_fillcell.odb``) in variants of their own, on 4
threads. Each first extracts the routed nets and reads the result at both
corners. Its figures match SO12's::

  before  slow  setup WNS   -269.4 ps  TNS  -90311.2 ps  failing endpoints 1597
  before  fast  hold  WNS   -141.9 ps  TNS  -23409.5 ps  failing endpoints 802

What each try showed:

=====  ======================================  ===============================================
try    change                                  result
=====  ======================================  ===============================================
E14    repairs with the incremental global     design repair put 123 buffers; setup repair read
       route active, placement estimates for   WNS -60.7 ps (the tree from placement), then
       changed nets, SPEF for the rest         stopped with GRT-0703 (no route segment at a pin)
E14b   the same without setup repair           hold repair and 402 delay cells; 5,110 nets
                                               lost their wires; the router's first pass ended
                                               with 3,785,525 violations after 51 minutes at
                                               25 GB and was stopped
E15    no incremental global route during      setup repair crashed in the global router's
       the repairs; clock arrivals annotated   callback (``GlobalRouter::addDirtyNet``) on the
                                               first Vt swap
E16    a global route first, so that its       buffering stopped with RSZ-0074 (no tree from
       callbacks have a route to update        the global routes for a changed net)
E17    setup repair by sizing and swaps only   ran through; input registers read up to 490 ps
                                               of false hold misses, and hold repair and 507
                                               delay cells went to them
E18    port paths left out of the repairs      ran through, as below
=====  ======================================  ===============================================

A separate session on R12's final database showed what the resizer reads.
After ``estimate_parasitics -placement`` and ``read_spef`` at both corners,
setup read -269.4 ps, as extracted, and the first setup move gave -263.3 ps,
after which the session aborted in ``odb::dbDatabase::commitEco``. With
fillers removed and the placer run first it stopped at once with EST-0104
(inconsistent parasitics state). So the extraction cannot stay under the
repairs. What the repairs need from it is the clock, since the placement
estimate of the tree put single registers up to 198 ps early (CK1 record).

The ECO now takes the clock from the extraction and the rest from placement:

- the late arrival at SS and the early arrival at FF of clk and ring_clk
  at every register, clock gate and SRAM clock pin (11,475 sinks) are
  measured with propagated clocks and the SPEF;
- the clocks become ideal, with the late arrivals as pin latencies for
  setup repair and the early ones for hold repair, and the repairs' margins
  grow by 15 ps for the on-chip variation that this leaves out;
- port paths are left out of the repairs, since their budgets count from a
  reference register's propagated arrival, which reads 0 ps with ideal
  clocks, and the exceptions are removed afterwards (the ECO's SDC is a copy
  of its input's);
- design repair aims at three quarters of each limit, since the placement
  estimate found none of the 171 slew misses that the extraction has;
- every signal net loses its wires, and the design is routed again,
  globally and in detail.

E18's repairs took 3 minutes:

==========================  =====================  =====================
step                        before                 after
==========================  =====================  =====================
design repair               54 slew misses         59 buffers, 9 resized
setup, SS, annotated        -140.4 ps, 273 ends    +15.4 ps (403 resized,
                                                   354 of them Vt swaps)
hold, FF, annotated         -86.4 ps, 431 ends     -32.6 ps after 170 hold
                                                   buffers, -20.0 ps on 3
                                                   after 61 delay cells
==========================  =====================  =====================

1,507 instances were added, moved or changed. The annotated view reads
setup 129 ps better than the extraction before any repair (-140.4 against
-269.4 ps). Part of that is the derate and common-path credit, which ideal
latencies do not carry, and part is the data nets' placement estimate. So
the routed result is what decides.

E18 then routed the whole design again on 4 threads: global routing
without overflow, and the detailed router through 24,584, 3,536, 2,637, 50,
2, 2 and 0 violations. Extracted again, with the ECO's own
summary (both corners in one session)::

  after   slow  setup WNS   -215.8 ps  TNS  -76031.0 ps  failing endpoints 1676
  after   fast  setup WNS     14.9 ps  TNS       0.0 ps  failing endpoints 0

==========================  ===================  ===================
R12, extracted              before the ECO       after E18
==========================  ===================  ===================
setup at SS                 -269.4 ps, 1,597     -215.8 ps, 1,676
worst setup path            R3 to R4 (skew)      queue to bank 2's
                                                 drain word (data)
hold at SS, clk             -100.0 ps, 162       -18.3 ps at R3 inputs
hold at FF                  -141.9 ps, TNS       -69.2 ps, TNS
                            -23.4 ns             -10.1 ns
==========================  ===================  ===================

The R3 to R4 paths that clock skew had broken are repaired. What is left
at SS is the data path from ``u_update_queue.entry_valid`` through the
drain select to ``u_update_queue.g_macro[2].word`` (1,083 ps of data on
R13), which sizing alone cannot bring into one cycle. The hold figures of
the ECO's own summary after the route (-500.3 ps at SS, -327.0 ps at FF)
do not agree with a separate timing session on the same database and SPEF
(``read_spef -corner`` for each, the ECO's SDC), which reads -18.3 ps at SS
for clk and -69.2 ps at FF (``u_bank_1.presence_word[80]``). Why the ECO's
session reads otherwise was not found, so its hold figures after the route
are not used here. The hold rows above come from the separate session, and
no ``signoff`` run has read E18's database.
