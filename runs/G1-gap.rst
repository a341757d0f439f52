Central gap traffic (G1)
========================

Run R6 left 91% of its first routing pass's violations in the central gap,
and the probes P7 to P9 moved global-routing overflow about rather than
removing it. Before changing the design we measured what crosses the gap's
edges and what sits inside it, with ``make gap_crossings``
(``scripts/gap_crossings.tcl``) on three placed databases: R6's
(density 0.60), P8's (0.45) and P9's (0.45, with the presence SRAM beside the
gap on each side turned to face it).

The script finds the gap from the SRAM placement (x 196.1 to 346.5 um on
these databases, full core height), merges each net through buffers,
inverters and delay cells, and counts a logical net once at each edge that
it crosses. Buses are found by logic cone: read forward from the SRAMs'
``rd_out``, write backward from ``wd_in`` through the bank write-data
registers and the queue's drain select, address and control backward from
``addr_in``, ``ce_in`` and ``we_in``, bypass forward from the queue's bypass
registers. Unnamed cells take the unit of most of their neighbours. Each run
took about 25 s on one thread. The script fails on a missing database
(``make gap_crossings_case``) and when more than 5% of the crossing nets are
unclassified (seen once, with the limit set to 0.5% on P9: 32 of 2,855).

Crossings
---------

West and east edge, nets through the macro row and through the south band
added. The RTL carries 1,024 read bits and 512 write bits across each edge
(two banks of 512 and 256 bits).

==================  =============  =============  =============
bus                 R6             P8             P9
==================  =============  =============  =============
read and scan word  528 / 528      528 / 528      597 / 588
write               521 / 524      519 / 617      520 / 645
address, control    29 / 27        28 / 41        32 / 43
clock               4 / 3          10 / 20        16 / 20
scan chain          51 / 3         146 / 3        134 / 3
other               60 / 0         96 / 125       134 / 147
total               1,193 / 1,085  1,327 / 1,353  1,433 / 1,467
==================  =============  =============  =============

The read word crosses at half its width: the first level of the 4:1 bank
select sits in the channels beside the inner SRAMs (in R6, 124 of 128
``rd_out`` bits of bank 1's third tag SRAM load AO21 cells at x 160 to
170 um), so one net carries two banks' bits across the edge. The write
words cross at their full width. The largest groups by unit in R6 are the
way-check's select nets (439 west, 421 east) and the queue's drain outputs.

Cells
-----

Cell area (buffers and taps included) over region area:

==================  ==========  ==========  ==========  ==========
region              R6 placed   R6 tree     P8          P9
==================  ==========  ==========  ==========  ==========
central gap         46.2%       49.0%       42.0%       42.0%
south band, west    1.9%        2.0%        6.9%        7.7%
south band, east    0.3%        0.4%        3.7%        4.0%
==================  ==========  ==========  ==========  ==========

In R6 the update queue fills 4,437 um2 of the gap's 9,308 (registers
1,849, logic 2,588), the way-check 1,522, the walker 1,060, the probe egress
517, and buffers 825. The south bands hold little but taps.

P9's two sides
--------------

The turn is symmetric, and so is the SRAM traffic: over the inner SRAM, P9
carries 355 write nets in its write rows on the west and 354 on the east,
and both turned SRAMs now take their own 96 read nets at the gap edge. The
difference is the update queue. At density 0.45 it spilled out of the gap:
54 of its registers stand in the channel behind bank 2's presence SRAM
(x 360 to 380 um), against fewer than 10 in P8, while the matching west
channel holds only bank 1's registers. Their write, clock and internal nets
cross that SRAM's write rows. Binned by x, the violation boxes of the
five-round congestion report are 93 west and 137 east in G8 (P8's
placement), and 31 west and 251 east in G9 (P9), 177 of these over bank 2's
presence SRAM in its write rows. The east edge's row crossings grew by 225
from P8 to P9, the west edge's by 59.

What followed
-------------

* The gap is not short of edge tracks: about 1,100 nets cross each edge
  against about 2,700 M4 and 2,000 M6 tracks over the core height. Its
  trouble is the density inside, half of it the update queue.
* The read words are merged per side with registered selects at the banks,
  and R3 has one register per side (``rtl/``, design review C1), so the gap
  receives one word a side and synthesis cannot pair the sides.
* Both gap-side SRAMs face the gap, and the channel behind each is held to
  25% density, so the queue cannot spill there. The placement density is
  0.45, which spread the gap to 42% in P8.

Placement P10 and probe G10
---------------------------

P10 placed the changed RTL (run S5: 8,419 um2 of cells, 62,535 cells) on
the new floorplan: die 535.9 x 136.1 um (72,954 um2), 46.3% starting
utilization at the floorplan (32,446 um2 with the SRAMs and taps), channels
12, 12, 15 and 18 um, gap 150.0 um, the gap-side SRAMs facing the gap,
density 0.45. Global placement took 33 minutes.

``make gap_crossings`` on P10's placement:

==================  =============  =============
                    R6             P10
==================  =============  =============
read                504 / 504      409 / 554
write               521 / 524      586 / 595
scan chain          51 / 3         375 / 72
total crossings     1,193 / 1,085  1,736 / 1,337
central gap         46.2%          42.6%
south band, west    1.9%           10.5%
south band, east    0.3%           5.6%
==================  =============  =============

The read word now crosses once a side, and the R3 halves stand at their
own side of the gap. The scan chains, which now start and end at the
middle, cross the west edge 375 times, single wires each. The queue holds
4,091 um2 of the gap (1,655 in registers), the way-check 1,544.

Probe G10 routed P10's placement globally as G8 and G9 did (no tree, no
repair, M2 60% and M3 45% held back, 4 threads, under 5 minutes):

==================================  =====  =====  =====
                                    G8     G9     G10
==================================  =====  =====  =====
gcells over after five rounds       246    312    126
gcells over after ten rounds        16     4      31
total overflow at the end           2      9      1
wire length (um)                    1.35M  1.34M  1.37M
==================================  =====  =====  =====

Of G10's 126 gcells after five rounds, 32 stand at bank 1's side of the gap
(x 150 to 200 um) and 93 east of the gap (x 325 to 425 um), 88 of them at
y 100 to 120 um, the write rows of bank 2's SRAMs, where bank 3's write
word and its write-gate clock cross them.

Not done: the write words still cross at full width, four drain selects of
256 bits stand in the queue, and no region holds the queue. Sharing a side's
write word between its two banks would halve the write crossings, but it
limits a side to one write a cycle, which touches the write issue that the
pipeline model states, and it was left for a later change.
