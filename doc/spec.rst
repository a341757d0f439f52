Hepatica-SF slice specification
===============================

The slice is one of four address-interleaved slices of the application
processor's snoop filter. For every line that any of six agents may hold, it
records which agents may hold it, and answers one lookup per cycle from the
home-node pipeline. Clean evictions are silent, so presence goes stale; a
background walker probes the recorded sharers and clears the bits of agents
that no longer hold the line. The block is ASAP7, 943 ps (1.06 GHz) at SS
0.63 V 100 C, one flat level (``sf_slice``) with about 60,000 cells and sixteen
256x128 SRAM macros in a 4:1 strip between the home node (south) and the snoop
network (north).

What is seen at the ports and registers is in the interface page; this page
says how the slice does it, where it is placed and why the sizes are what they
are.

Units
-----

===========================  =====================  ==============================================================
unit                         module                 job
===========================  =====================  ==============================================================
lookup ingress               ``sf_ingress``         port register (R0), reservation, walker slot, bank steering, reset sweep
set bank (x4)                ``sf_bank``            bank request register (R1), write data register, ``WAYS/4 + 1`` macros, read/write/scan choice
way-check                    ``sf_waycheck``        queue bypass and SEC-DED (R4), bypass, compare, victim and walker decisions (R5), result
update queue                 ``sf_update_queue``    committed writes, bypass source, write issue into idle bank cycles
walker                       ``sf_walker``          set sweep, scan, mark and clear issue, probe table
probe egress                 ``sf_probe_egress``    probe queue and credit counter
response queue               ``sf_probe_response``  response port register and 16-entry queue
register ring node           ``sf_ring_node``       ``ring_clk`` packet handling and the request/acknowledge toggles
registers                    ``sf_registers``       control, status and counters in the ``clk`` domain
wrappers                     ``sram_256x128``       the kit's ``fakeram_256x128``
                             ``clock_gate``         ``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``
                             ``sync_cell``          two-flop synchronizer
                             ``reset_sync``         reset synchronizer, asserted asynchronously
===========================  =====================  ==============================================================

The parameter ``WAYS`` (12 or 16) sets the tag macros per bank to ``WAYS/4``.
The first synthesis gave 69,069 cells with 16 ways and 61,265 with 12, against
a planned 50,000, so the slice is built with 12 ways and 16 macros (three tag
macros and one presence macro per bank). That cuts capacity to 12,288 lines
and leaves the lookup rate as it was. The runs are recorded in ``runs/``.

Memories
--------

Each bank has ``WAYS/4`` tag macros and one presence macro, all
``fakeram_256x128`` (single port, no write mask, 218 ps clock to output in its
typical-only Liberty, 50 ps setup and hold). Way *w* is held in tag macro
*w*/4 at bits ``[32*(w%4)+31 : 32*(w%4)]`` and in the presence macro at bits
``[8*w+7 : 8*w]``. A set is one word across the macros of a bank, 512 bits with 12 ways
(four macros) and 640 with 16 (five).

The word formats are in the interface page. The tag word's six check bits are
a Hamming code and an overall parity. Data bit *i* (``{unique, valid,
tag}``, 26 bits) sits at the *i*-th position, counting from 1, of a 31-bit
codeword that is not a power of two (3, 5, 6, 7, 9, ...), and check bit *k*
is the XOR of the data bits whose position has bit *k* set. The syndrome is
the XOR of the recomputed and stored check bits:

==========  ===============  ==========================================
syndrome    overall parity   outcome
==========  ===============  ==========================================
0           good             no error
0           bad              parity bit flipped, data good (corrected)
not 0       bad              single error at that position, corrected
not 0       good             double error, uncorrectable
==========  ===============  ==========================================

All zeros is a valid word (an invalid way), so the reset sweep only writes
zeros. Because the macros have no write mask, every write carries the whole
128-bit word of each macro that it changes.

Lookup pipeline
---------------

The stages are named after the register that holds the operation in that
cycle. An operation never waits once it has entered R0: nothing behind R0
stalls, because reads always win over writes at the banks.

=======  ==============  =======================================================================
stage    where           register contents and the logic that feeds it
=======  ==============  =======================================================================
R0       centre, south   request taken at the port (the port register), or empty
R1       bank            bank request register, steered from R0 or from the walker, drives the macros
R2       bank            the macros' own output register (218 ps clock to output)
R3       centre          the set from the two side buses, one register each, merged by OR after them
R4       centre          queue bypass, then 16 SEC-DED decoders: the corrected set
R5       centre          bypass from the two operations ahead, compare, hit, victim, walker decision, new words
(R6)     centre, south   R5 drives ``lookup_rsp`` and pushes its update into the queue
=======  ==============  =======================================================================

A request taken in cycle *t* is in R0 in *t* + 1 and in R5 in *t* + 6, when
its result is on ``lookup_rsp``.

Each bank registers which kind of read it served (``read_select`` for the
pipeline, ``scan_select`` for the walker's scan) and drives the macros'
output onto the matching word only in the cycle that follows, so both words
are zero otherwise. The two banks of a side share one pipeline word and one
scan word by an OR beside the inner bank, and R3 and the walker OR the two
sides. Only one pipeline read and one scan read happen in a cycle, never on
the same bank, so no select is needed at the centre. R3 has one register
for each side's word, and the OR of the two comes after them, ahead of the
R4 bypass. With one register, synthesis built each bit as one AO221 of
banks 3 and 2 and an AO22 of banks 1 and 0, and the placer pulled half of
R3 under bank 2 (design review, C1); registers are a boundary that
synthesis keeps. Compared with a 4:1
bank select in the centre, this halves the read wires that reach the
central gap (two sides of 512 bits instead of four banks). The scan word
has its own bus, 96 bits a side (valid, six presence bits and the pending
bit of each way), so a scan read and a pipeline read of the other bank of a
side can share a cycle. The architecture's budget was 7 cycles; one
cycle is spare for a repeater stage on the bank buses should the layout need
it.

Operations
~~~~~~~~~~

Three kinds of operation use the pipeline: lookups, marks (the start of a
probe round on one way) and clears (the end of one). A walker operation
carries bank, set and way. Every kind reads the whole set, is corrected and
bypassed the same way, and decides at R5 from the set and the probe table as
they stand in that cycle. R5 is the single point of order for the set's
contents and for the probe table.

Walker operations enter only in a cycle in which R0 holds no lookup. They are
steered into R1 directly, taking the slot that an empty R0 leaves, so a lookup
is never delayed by the walker. Under a sustained load of one lookup per cycle
the walker waits.

The architecture drew a two-entry skid buffer ahead of R0. Since nothing
behind R0 stalls and ``lookup_req_ready`` is computed a cycle ahead, one port
register is enough, and the second entry would never fill.

Update queue and bypass
~~~~~~~~~~~~~~~~~~~~~~~

An operation that changes its set pushes one update at R6: bank, set, the
new presence word (if it changed) and at most one new tag macro word (if it
changed), each encoded with fresh check bits. The queue is a pool of 16
entries. Writes leave it in commit order for each bank, one per bank per
cycle, into a bank's write data register in a cycle in which that bank gets no
R1 read in the next cycle. The write reaches the macro one cycle later. The
entry that the next push will take (the lowest free one) is chosen a cycle
ahead and held in a register, so that each entry's clock gate enable is only
that register and the push flags. In the same way, each bank's oldest waiting
entry is worked out from the queue as it will stand after the edge and held
in a one-hot register of 16 bits a bank, so that the 16:1 drain select
starts from a flop on its way across up to 250 um to the bank's write data
register. (Computed from the entry counters in the same cycle, the select
was the worst setup path of the first routed run, R6: -110 ps at SS.)
The selects of the R4 bypass words are registered the same way. An entry's
hit on each macro word for the operation that will stand in R2 is worked out
from the queue as it will stand after the edge, so the 16:1 selects into the
bypass word registers also start from flops. (Computed in the cycle from the
entry flags, the tag word select was the worst setup path of run R13:
-238 ps at SS, with 1,083 ps of data.)

Three sources bypass the macros:

* queue entries, at R4, ahead of the decoders (they hold encoded words, so
  an injected error is seen exactly as the macro would give it);
* the R5 register of the operation two ahead, at R4 after the decoders (it
  is pushed at the end of that cycle, too late for the queue bypass);
* the R5 register of the operation one ahead, at R5, ahead of the compare.

Each source replaces whole macro words of the same bank and set. The two R5
sources carry decoded words, so the two operations right behind an update
that carries an injected error see the clean word. Where several
queue entries hold the same word, an entry is marked superseded when a newer
one for the same word is pushed, so exactly one entry can match each word.

An entry stays visible to the R4 bypass through the second cycle after the
cycle in which its bank's write data register was loaded from it. The
register is loaded only for a cycle without an R1 read in that bank, and the
macro takes the write at the end of that cycle. A reader whose R1 read came
in the cycle of the load or earlier reaches R4 at most two cycles after the
load and finds the entry. A reader whose R1 read comes later reads the new
word from the macro.

Reservation
~~~~~~~~~~~

Every operation in R0 to R5 holds a reservation for one queue entry, whether
it will push or not. With *F* the free entries and *P* the operations in R0
to R5:

* ``lookup_req_ready`` in the next cycle is 1 if *F* is greater than *P*
  plus ready, where ready is 1 if a request may be taken in this cycle;
* a walker operation may enter only if *F* - *P* - ready was at least 3 in
  the cycle before, and never in two cycles running.

A walker operation therefore only enters with two entries to spare, which
covers itself and a request taken in the same cycle, so *F* - *P* - ready
never goes below 0 and a push always finds an entry, even when every request
goes to one bank and that bank never has a free cycle for writes. The reset
sweep also holds ready at 0. Since walker operations never enter in two
cycles running, the operation ahead of a walker operation is never another
walker operation, and a mark's allocation needs no bypass of the table.

Banks
~~~~~

Each bank's macros see, in this order of priority: the reset sweep, an R1
read (lookup or walker operation), a write from the write data register, a
walker scan. The queue loads a bank's write register only for a cycle with no
R1 read, and the walker's scan request only takes a cycle with neither.

The reset sweep runs for 256 cycles after ``rst_n``, writing zero to every
set of all four banks in parallel. The walker and ``lookup_req_ready`` stay
off until it ends.

Way-check
~~~~~~~~~

R4 decodes all ``WAYS`` tag words and checks the parity of every presence
byte. R5 merges the two newer updates, compares the request's tag with every
valid way, and picks the lowest matching way (a line is only allocated on a
miss, so two ways never hold one tag). It then forms the new words, the
result and the walker decision.

An update writes at most one tag macro. That is the macro of the way that
changes (allocation, unique bit, freeing), otherwise the lowest-numbered tag
macro that had a corrected bit or an uncorrectable word. A second corrected
macro in the same set is written back by a later operation. Presence bytes
with bad parity are repaired in the same update as the rest of the presence
word.

Walker
------

Sweep and scan
~~~~~~~~~~~~~~

The walker holds a 10-bit sweep pointer (bank in the low two bits, set
above). It scans a set by asking for a read of that bank in a cycle when the
bank has neither an R1 read nor a write. The scan read drives the bank's scan
word, outside the pipeline, and the walker captures the valid bits and the
presence word from the two sides' scan words. Without a decoder a scan can be wrong, so it only picks
candidates: ways whose stored valid bit is set, with some sharer and no probe
pending. The walker then sends one mark for each candidate, lowest way first. It
moves on once every mark has reached R5 and none has come back for a retry
(see Mark), and scans the next set after ``WALK_GAP`` idle cycles. The gap
counter counts up from 0 against the register's current value, so a write
to ``WALK_GAP`` also applies to the gap under way.

Probe table
~~~~~~~~~~~

==============  ====  ==========================================================
field           bits  meaning
==============  ====  ==========================================================
``valid``       1     entry in use, from the mark's R5 to the clear's R5
``queued``      1     probe handed to the egress queue
``sent``        1     probe left on ``probe_req``; only then can a response be live
``answered``    1     live response received
``present``     1     the response's present bit
``stale``       1     the way was reallocated or invalidated after the mark
``filled``      1     a fill by this agent was seen on the way after the mark
bank, set, way  14    the way probed
``agent``       3     the agent probed
``tag``         24    the corrected tag at the mark's R5
``sequence``    5     0 after ``rst_n``, incremented modulo 32 at every allocation, so the first probe carries 1
==============  ====  ==========================================================

The entries of one round (same bank, set and way) form a group.

Mark
~~~~

At R5 a mark allocates entries only if the way is valid, has sharers and no
pending bit, no table entry names the way, and an entry is free for every
sharer. It then allocates one entry for each sharer in agent order, takes the
tag from the corrected word, sets the pending bit and writes the presence
word back. The new entries are handed to the egress queue after the mark's
R6 commit, one per cycle.

A mark whose way qualifies but finds too few free entries, or an entry that
names the way, writes nothing and is reported back to the walker as a
retry. The way stays a candidate, and its mark is sent again after the next
clear has released entries. Rounds are answered within the network's 512
cycles, so the wait is bounded while credits return. A mark whose way no
longer qualifies writes nothing (beyond error repair), and a later sweep
tries the way again. Free entries are counted from the table a stage early,
which holds because only walker operations take or release entries and the
operation ahead of a walker operation is never one.

A mark carries no tag. It probes whatever line the way holds at its own R5,
so a way reallocated between scan and mark is handled, and a scan that read a
tag word with a flipped bit still probes the corrected line.

Response and clear
~~~~~~~~~~~~~~~~~~

A live response (see the interface page) enters the 16-entry response queue.
The walker takes one response per cycle from it, checks again that the entry
is live, and sets ``answered`` and ``present``. When the last entry of a group
is answered, the walker queues a clear for the group's way. A waiting clear
goes ahead of any mark not yet chosen, lowest entry first.

At R5 a clear acts on its group as the table and the set stand then. If the
way is valid and still holds the group's tag, every agent whose entry is
answered, not present, not stale and not filled is removed from the sharers,
the pending bit is cleared, and the way is freed if no sharer remains.
Otherwise the clear writes nothing. Either way, the group's entries are
released at the same edge.

Fill and reuse
~~~~~~~~~~~~~~

At R5, a ``read_shared`` or ``read_unique`` hit by agent *a* on way *w* sets
``filled`` in every valid entry for (bank, set, *w*, *a*). An allocation into
way *w*, and the invalidation of an uncorrectable way, set ``stale`` in every
valid entry of the way, and the allocated way is written with its pending bit
at 0. These updates and the clear's release take effect at the R5 edge, so the
operation behind sees them at its own R5 without a bypass.

Probe egress and responses
--------------------------

The egress queue holds up to 16 probes (48 bits each), and sends one per cycle
while a credit is held and ``DRAIN`` cycles have passed since ``rst_n``. The
credit counter holds 0 to 8. The response unit registers the port, asks the
walker whether the response names a live entry, and queues it or drops and
counts it. Since at most 16 entries are live and each is answered at most once
before it is released, the queue cannot overflow.

Register ring and clock crossing
--------------------------------

``sf_ring_node`` runs on ``ring_clk``. It takes a request packet whose hop is
0, holds its address, write bit and data, and toggles a request toggle. In the
``clk`` domain, ``sf_registers`` synchronizes the toggle (``sync_cell``), does
the access in one cycle, holds the read data and error bit, and toggles the
acknowledge. The ring node synchronizes that back and sends the response. The
held data and address are stable from the toggle until the acknowledge is seen,
so they cross as qualified data.

Each reset is synchronized in its own domain by ``reset_sync``, and that
domain's synchronized reset passes into the other domain through a
``sync_cell`` of the receiving clock. It is therefore asserted, as well as
released, on an edge of the receiving clock, and no multi-bit register or
state there can load a mix of two values. While either reset is seen on a
side, that side acts on nothing and sets its own toggle equal to the other
side's synchronized toggle. A one-sided reset thus neither invents nor
replays an access.

The ``clk`` side takes the request toggle through three stages, one more
than the ring reset. A ring reset returns the toggle to 0 on a ``ring_clk``
edge no earlier than the reset is asserted, so the ``clk`` side is quiet no
later than the cycle in which that change can be seen. It stays quiet for 15
cycles after either reset is seen to end. The first request after a ring
reset changes the toggle four ``ring_clk`` edges (40 ns) after the release
at the earliest, and the quiet window ends about 17 ``clk`` cycles (16 ns)
after it. Once ``rst_n`` is seen in the ring domain, two ``ring_clk`` edges
after it is asserted, the ring node answers every request for itself at once
with error set. A request launched before that is answered with error by the
``clk`` side, which is quiet under ``rst_n``. An ``rst_n`` pulse shorter than
about one ``ring_clk`` period may not be seen in the ring domain at all, and
its accesses are answered the same way.

Clocks, resets and modes
------------------------

=============  =========  ======================================================
clock          period     reaches
=============  =========  ======================================================
``clk``        943 ps     everything but the ring node, the SRAM clock pins too
``ring_clk``   10 ns      ``sf_ring_node`` only, asynchronous to ``clk``
=============  =========  ======================================================

Each reset is synchronized by ``reset_sync`` (asserted asynchronously, released
on the second edge). All other flops use synchronous reset, because the
kit's scan flops have no asynchronous one.

Both modes use 28 ps setup and 8 ps hold uncertainty on every clock. In
``func``, ``scan_en`` is held at 0. In ``shift``, every clock runs at 10 ns
and ``scan_en`` is timed rather than held, so the clock gates pass edges in
the timer and the shift-to-capture transition is timed. The tester drives
``scan_en`` in step with the shift clocks, as it drives ``scan_in``, so it
is a clocked input with 50% of the shift period, its delay given against
``clk``. The bounds of the register ring crossing start at the registers
of each domain, so they do not reach ``scan_en``, and since both clocks run
at 10 ns in shift with no group between them, the ``ring_clk`` registers
time it against their own edge, with a hold check. A second delay against
``ring_clk`` (with ``-add_delay``) would also hold every ``clk`` register to
an arrival referred to ``ring_clk``'s much smaller latency, so there is
none. (Run SO6b timed ``scan_en`` instead as an asynchronous input, bounded
to one ``clk`` period, 943 ps, and the scan-enable tree's 888 ps missed that
by 56 ps at SS on 46 clock gates.)
There are 16 scan chains, stitched by location, each inside one clock domain, so no
lockup latch is needed. The clock gates' test enable is ``scan_en``.

``scan_en`` reaches about 10,900 SE pins through a planned tree built by the
scan stitch. ``BUFx4f`` leaves drive at most 24 SE pins within 20 um, and
``BUFx12f`` branches at most 24 leaves within 60 um. A ``BUFx16f`` trunk
runs east from the pin 6 um below the SRAM row, with a repeater at most
every 100 um and one ``BUFx12f`` tap per segment for the branches beside
it. On a global placement with the SS libraries and ideal clocks the tree
reaches the SE pins in 203 to 644 ps with at most 130 ps of slew, against
the 5,000 ps that shift allows (run ST1).

The ``clk`` tree enters from the west edge. The tool builds it from LVT
``BUFx12`` buffers, with clock wires estimated on M5, because an RVT tree was
about 90 ps slower (run C1). Before the tree is built, every clock gate that
drives more than 32 registers is cloned, one clone for each group of up to
32 registers near each other, so the 40 gates of the RTL become 262. The
buffering below a gate then falls from about 190 to 95 ps, and so does the
time that its enable loses against the registers on the main tree.

The pin is on the west edge and the registers' centre is in the gap, about
250 um away, so the tree starts with a trunk (``flow/clock_trunk.tcl``):
four LVT ``BUFx24`` at most 100 um apart, placed by script along the top of
the south band from beside the pin into the gap, ending at the middle of the
clock's sinks. The trunk's four nets are routed on M5 to M7 at double
spacing and the default width, since the deck bars double-width wires on
these layers (a rectangle rule on M5, an even-multiple width rule on M6 and
M7). The common path then carries the distance, so the OCV derate
on it is removed again by CRPR. The tool builds the tree below the trunk's
end and below each gate from LVT ``BUFx12``, ``BUFx16f`` and ``BUFx24``,
and every gate is an LVT ``ICGx5`` (into a ``BUFx24`` an ``ICGx1`` took
about 70 ps, an ``ICGx5`` about 50). The gate clones are the sinks of a
tree of their own below the trunk's end, clustered by up to four within
20 um. In clusters of eight within 40 um that tree had two levels, and its
lowest nets carried about ten ``BUFx24`` inputs over 100 by 40 um, which
routed up to 125 ps slower than their estimate and spread the registers
over 234 ps (run R12). With clusters of four the tree is deeper and its
nets shorter, and the extracted skew is 116.8 ps at SS (run R13). The rest
of that skew is routed wire that the placement estimate does not see, so
the ECO on the routed database repairs against the extracted clock
arrivals. The tool's own non-default rule on the
tree's nets is left out (``-apply_ndr none``): on 1,181 nets it made global
routing overflow in the gap (1,419 gcells over after five rounds, probe
G12, against 58 without it, G15). Given the nets to build, the tool
balances nothing across them, so after the tree each leaf that arrives early
gets ``BUFx2`` delay buffers ahead of its driver until every register is
within 50 ps of the latest. On P10 this gives register skew of 69.8 ps at
SS and 58.7 ps at FF and insertion of 548 ps at SS (run C8, placement
parasitics), where the tree without a trunk gave 146.9 ps, 98.8 ps and
576 ps (C7). On R6's placement the same tree gave 50 ps of skew and 37 ps of
port-register skew against 47.2 ps (C6a).

The plan hung the SRAM clock pins on the register tree about 40 ps ahead of
the bank registers that drive them, so that the macros' 50 ps hold (55 ps
with the 10% derate) would be mostly met by skew. The pins lie at the north
edge, at least 84 um from any register (run C1). Left on the clock net, the
SRAMs get a tree of their own from the tool, which then delays every
register to match its far ends (688 ps of insertion in run C3). So the SRAM
clock pins are taken off the clock net before the tree is built, and
afterwards each channel's pair of SRAMs gets a branch of its own: LVT
``BUFx12f`` buffers at most 85 um apart, from a tap on the tree down to the
south band, along it and up the channel. A tap is a net of tree buffers
that drives only buffers and lies on no clock gate's tree, since a branch
behind a gate would clock its SRAMs only while the gate is open (two of
bank 3's SRAMs in run R13). The tap, and any delay buffers at it, are
chosen by measurement so that the pair is clocked 40 ps ahead of
the mean arrival at the registers that drive its inputs, at SS (run C4).
At FF the lead is smaller, since the branches carry more wire than the
tree. Hold repair may use the kit's HB delay cells.

The lead is a means, not a requirement. From SS to FF each lead falls by 22
to 37 ps (run R6), so no single window holds at both corners with these
branches. The branches are judged instead by what they protect: hold at
every SRAM input at FF, and setup into the SRAMs (address, enables and
write data from the bank registers) and out of them (R2 to R3) at SS.
``make check_clock`` fails on a negative slack in any of the three and
reports the leads alongside.

Floorplan
---------

The core is 532 x 132 um (die 536 x 136 um, 72,954 um2), sized from the
netlist at the floorplan and the macros at 46% utilization in a 4:1 outline
(see Area below). The sixteen macros stand upright in one row against the
north core edge, banks 0 and 1 west of the central gap, banks 3 and 2 east
of it, mirrored.
Neighbouring macros stand back to back or face each other across a channel
(N has its pins on the west edge, FN on the east), so every pin faces a
channel. With four macros per bank, the first macro of each half faces into
the core, which puts every bank boundary between two backs, and every channel
takes the pins of two macros of one bank.

::

  y=132 +-------------------------------------------+--------+-------------------------------------------+
        | m0 c m1 m2 c m3 m4 c m5 m6 c m7           |        |  m8 c m9 m10 c m11 m12 c m13 m14 c m15   |
        | bank 0: m0-m3       bank 1: m4-m7         | probe  |   bank 2: m8-m11      bank 3: m12-m15     |
  y=48  +-------------------------------------------+ walker +-------------------------------------------+
        | ring  south band: bank request and write  | way-   |  south band, mirrored                     |
        | node  registers, bus repeaters            | check  |                                           |
  y=0   +-------------------------------------------+ingress +-------------------------------------------+
                                          lookup pins (south, middle)

The central gap holds the ingress and result registers at its south end
beside the lookup pins, the way-check and update queue in its middle, and the
walker, probe egress and response queue at its north end beside the probe
pins. Bank read buses leave the macro pins into their channel and turn toward
the gap over the macro row on M6 and along the south band on M4 and M6. This
turn is where congestion is expected, so channel mouths get soft blockages
and channels get partial placement blockages. Repeaters go in the channels
and the south band, never over macros. The channel tops in the east fifth keep
free rows for the repeaters of the revised probe pins.

Signals use M1 to M7. The power grid is M1 and M2 rails, M5 and M6 straps
over the whole core (the M5 straps reach the macros' M4 rails), and M7 and M8
straps. The block's supply pins are on M8.

The pins sit on their edges: lookup ports at the middle of the south edge
(123 pins), probe ports at the middle of the north edge (75), and ring,
clocks, resets and scan on the west edge (71). Every lookup and probe port
goes straight to or from a flip-flop placed beside its pin, with at most one
gate between. That leaves 40% of the period free at every such port, so the
I/O ECO (50% lookup budgets, probe pins moved to the east fifth of the north
edge) needs buffers only.

Budgets
-------

Cycle
~~~~~

At SS with 5% OCV and 28 ps uncertainty, R2 to R3 is the tightest trip:
240 ps clock to output (218 ps plus the 10% derate of a typical-only view),
then the AND at the bank, the side's OR beside the inner bank (together one
AO22 in the netlist), and the trip to that side's R3 register. On C7's
database the west half of R3 stands at the gap's west edge (median x
197 um) and the east half near the gap's middle (median x 251 um, where the
east edge is at 342 um), so bank 3's trip is about 265 um. Each side carries 512 read wires and
96 scan wires into the gap, one word a side, where it carried two banks'
words. On P10 with the flow's tree (run C7, placement parasitics) the worst
path out of an SRAM has 84.6 ps of slack at SS, and the OR of the two R3
halves now stands in front of the R4 bypass. R4 is about seven XOR
levels of decode behind a bypass mux, and R5 carries the bypass mux, a 24-bit
compare, a 16-way priority pick and a 16-entry table compare.

Area
~~~~

The plan counted twenty macros (28,090 um2) and about 7,800 um2 of cells, so
78,000 um2 of core at 46%. With 12 ways there are sixteen macros,
16 x 16.72 x 84.0 = 22,472 um2. The RTL synthesizes to 8,288 um2 of cells
(run S4). At the floorplan, with scan flops, the floorplan's repair and the
taps, the netlist holds 9,809 um2 of cells, 32,281 um2 with the SRAMs.
Starting utilization is counted on that netlist. At exactly 46% it would
need 70,176 um2 of core, and a die of 73,065 um2 at the 131.76 um height,
over the specification's 73,000 um2. So the core is the widest that the die
limit allows: 531.8 x 131.8 um, a die of 72,954 um2, and 46.1%. The clock
tree and the repairs come out of the 54% that is left. (The first routed
run, R6, sized the core for the cells plus 15% and had a die of 75,008 um2.)
Any growth of the netlist at the floorplan now raises the starting
utilization above 46.1%, since the die cannot grow.

The macro row takes 16 x 16.74 = 268 um (the SRAMs on the site grid). The
channels are graded by the vertical track use that run R6 measured at their
mouths (``make channel_usage``): the two outer channels of each half used
18 to 29% of M5 and take 12 um, the third 53 to 56% and takes 15 um, and
the one beside the gap 61 to 63% and takes 18 um, since it also carries its
side's merged read bus. That is 57 um a side, and the central gap takes the
rest, 150 um. The SRAM beside the gap on each side (the inner bank's
presence SRAM) is turned to face it, so that its buses reach the gap's
logic without crossing it (run P9).

At these widths R13's routed GDS gives the use below at the mouths (the
window across each channel and 10 um above and below the row's lower edge,
``make channel_usage``):

=======================  ======  ==========  ==========
channel                  width   M5          M6
=======================  ======  ==========  ==========
outer two of each half   12 um   17 to 31%   31 to 53%
third of each half       15 um   36 to 47%   55 to 60%
beside the gap           18 um   40 to 51%   47 to 59%
central gap              150 um  50%         69%
=======================  ======  ==========  ==========

The grading holds: each channel's use rises toward the gap, and the gap is
the fullest window. The outer channels still leave two thirds of M5 free,
so a later floorplan can give a few microns of them to the gap.

Hold
~~~~

The 2,760 SRAM inputs need 55 ps of hold plus 8 ps uncertainty at FF, against
about 41 ps of flop clock to output, so each is about 22 ps short before skew.
The 40 ps of useful skew on the macro clocks covers that. Hold cells are
counted apart from the 50,000.

Power and IR drop
~~~~~~~~~~~~~~~~~

Sixteen macros at 3 mW and an estimated 25 to 40 mW of logic at TT come to
about 90 mW, 130 mA at 0.7 V over 0.07 mm2. The 3% limit is 21 mV on each
rail, fed at the block's M8 supply pins.

Queue depth
~~~~~~~~~~~

Six operations can hold reservations (R0 to R5) and one more can be taken in
the cycle in which ready is computed, so 16 entries leave about eight for
writes waiting for an idle bank cycle. Under a load spread across the four
banks, each bank reads in about a quarter of the cycles, so a write waits
about a cycle on average and ready is rarely withheld.

I/O ECO revision
----------------

The block ships in two revisions from one RTL: the frozen ``sf_slice``,
which the flow builds, and ``sf_slice_eco``, which the I/O ECO builds from
the frozen revision's routed database (``make eco_io``, script
``flow/eco_io.tcl``). The ECO raises the lookup ports' input and output
delays from 40% to 50% of ``clk`` in func mode (``eco/sf_slice_eco.func.sdc``)
and moves the 75 probe pins into the east fifth of the north edge. The
figures below are of run E28, built on the frozen revision of run R23 by
the ECO of commit 4efc41c, which had neither the hold repair nor the
repeated legalization described here:

* The probe pins keep the frozen bus order and the frozen layer and pitch
  (M5, 0.576 um) and are centred over the westmost channel top that the
  floorplan kept free in the east fifth, x 444.444 to 487.068 um. They
  stand 368.5 um (inputs) and 289.0 um (outputs) from their registers.
* Only the port paths change: the cells and nets within three levels of
  each lookup and probe port may be sized or buffered, and no register or
  clock gate may be resized. A net that also reaches a cell beyond that
  depth stays as it is, since the resizer cannot buffer a net with a
  load that it must not touch (E28: 652 cells and 542 nets in the scope,
  113 nets kept out). The repair runs twice with 60 ps of setup margin,
  first on placement estimates, then on global-routing estimates; E28
  added 151 buffers and changed 33 frozen cells.
* No frozen cell moves. The placer runs with every frozen cell locked but
  those resized; a resized cell that it moves takes its frozen size and
  place back and is not sized again, and the placer runs again until no
  frozen cell has moved. E28 reverted 15 cells, but its script ran the
  placer once more without checking, which moved one resized cell by
  0.162 um.
* The clock tree's cells are untouched, and the ECO's own route keeps the
  frozen wires of the 5,758 clock nets. Every other signal net is routed
  again there, since keeping the frozen wires of the untouched nets
  stopped the router (E19) or left millions of violations (E14, H1).
* The second routing of the untouched nets does not reproduce the frozen
  routes, so the flow's two repairs on the routed database run again on
  the ECO's route: the hold repair (``flow/hold_eco.tcl``), then the
  Vt-swap stage. The hold repair reads hold at SS, TT and FF, in func
  with the scan enable free and given the shift constraints' early
  bound, adds delay cells, routes every net again
  along the global routes, the clock nets too, and reads hold at every
  corner again on the new route, repeating while an endpoint is below
  0 ps. SS matters as much as FF: the SRAM model's clock-to-output is the
  same at every corner while the clock to the R3 registers is slower at
  SS, so the SRAM read paths into R3 have their least hold slack there.
  The Vt-swap stage swaps threshold voltage only, on cells that are
  neither registers, clock gates, delay cells nor on a clock net, so every
  place and wire stays; hold is read again at every corner after the
  swaps, and a swap on the shortest path of an endpoint below 0 ps is
  taken back. In E28, on the flow of commit 4efc41c, the swaps took setup
  at SS from -61.1 ps to -4.2 ps with 42 swaps.
* Limits: at most 3% of the frozen instances added or moved (E28: 0.17%,
  151 added and one moved), the SLVT share within 28% (4.41%), and the
  netlist equivalent to the frozen final netlist.
  ``signoff/sf_slice_eco.toml`` checks the frozen database against the
  ECO's (ports, clock tree, logic, outline, pin order, pins but the probe
  pins, placement), and ``make eco_checks`` measures the share, the pin
  positions and the SLVT share.

Verification plan
-----------------

The testbench is written from the interface page, with a reference model of
the slice at transaction level. Its runs and what each covers are listed in
the testbench's own documentation (``tb/README.rst``). Two Murphi models,
run by ``make model``, check the probe protocol and the pipeline before the
RTL of the way-check, update queue and walker; their findings are below.

Model checking
~~~~~~~~~~~~~~

The message model (two agents, two lines in one set, one or two ways, one or
two table entries) and the pipeline model (R0 to R6 cycle by cycle, one or
two banks, one or two ways, three queue entries, one agent) pass in five
configurations of up to 2.6 million states, each under three minutes. What
each leaves out is in the models' own README. Removing any one of the fixes
for S1, S3, S4, the filled flag, the stale flag, any of the three bypasses,
the superseded flag or the reservation gives a counterexample, and each of
those is a testbench scenario.

Against the plan as first written, the models found three faults, now fixed
here and in the interface page:

* The reservation counted R0 to R5 but not an update still waiting to be
  pushed, so a request and a walker operation taken in the same cycle could
  claim the entry that the push was about to use. The walker now enters only
  with two entries to spare, which the RTL does.
* The retirement of a queue entry was counted from the write rather than
  from the load of the write register, one cycle short. The rule above counts
  from the load. The testbench reads one line six and seven cycles after an
  update with nothing else in flight.
* The home node could send a back-invalidation ahead of the same agent's
  fill, hold a request whose result came before the displacing one (a
  deadlock), or keep two requests for one line open. Each leaves an agent
  holding a line that the slice does not list. The interface page now states
  the home-node rules that prevent them.

Choices that the models had to make are also rules of the design: an evict
that frees a way writes it as all zeros, a clear takes its group's tag from
any of its entries, and an agent answers present for an outstanding read but
not for an outstanding evict. A probe round starts only with an entry for
every sharer of its way, and the walker waits at the set until it can start
it, so no agent of a probeable way waits for a later sweep (unless a lookup
changes the way, or the mark finds an uncorrectable tag word in the set,
which it repairs instead). Neither model has
enough ways and entries to show that, so the testbench run
``+test=walker_full`` checks it.

RTL freeze
----------

The RTL is frozen at commit 0d65e08. Its last change made the event
counters a packed array: synthesis took the unpacked array for a memory and
merged its rows, so that registers of the netlist and of the RTL with the
same name held different counters, and the sign-off's RTL-to-netlist check
failed on them. Since the freeze, an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit message.
The whole sign-off run on the first routed database (run SO6) called for
none: its bench, coverage, mutant, gate-level simulation, equivalence and
RTL-to-netlist checks pass, and its misses are in the layout and timing.
