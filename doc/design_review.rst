Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone, by reviewers who had no part in it. They worked concrete cases
through it and reported only faults that they could show. A second reading
of the plan against the requirements added cases S1 to S4. Each row gives the
failing case, its severity, the fix that the specification now carries, and
the testbench run or flow run that covers it. Runs are named by their
plusargs (``tb/README.rst`` describes them).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Every lookup goes to bank 0 and sets a bit, so bank 0 never has a free
       cycle for writes. When the queue fills, ready drops a cycle late and
       up to eight operations reach R6 with no free entry.
     - serious
     - Every operation in R0 to R5 holds a queue entry. Ready and walker
       entry are withheld while free entries do not exceed the operations
       that can still commit (Specification, Reservation).
     - ``test=one_bank``
   * - R2
     - A scan shows line P in way 5 two cycles before a miss reuses the way.
       The walker probes for P, the agent answers absent and the clear frees
       the new line. A scanned tag with a flipped bit probes the wrong line.
     - serious
     - A scan only picks candidates. The mark carries no tag and takes the
       corrected tag of the way at its own R5. A reused way is written with
       pending 0 and its entries are marked stale.
     - ``test=walker``, ``test=errors``
   * - R3
     - An absent answer arrives, the clear waits for a slot, the agent
       refills the line meanwhile, and the clear then removes its bit.
     - serious
     - The clear decides at its own R5 from the table as it stands. An entry
       that saw a fill or went stale, or a way that no longer holds the
       tag, keeps its bit. A hit on a bit already set counts as a fill.
     - ``test=walker``
   * - R4
     - Every sharer answers present, no operation follows, and the way stays
       pending for good.
     - serious
     - The last answer of a round always sends a clear, which clears the
       pending bit.
     - ``test=walker``
   * - R5
     - Withholding ready one cycle in 128 for the walker costs 10 lookups in
       1,280 cycles under full load.
     - serious
     - Walker operations only take cycles in which R0 holds no lookup.
     - ``test=workload`` (``FIGURE lookup_rate_pct``)
   * - R6
     - ``rst_n`` pulses with 16 probes out. Late answers meet reissued
       probe ids, and returning credits land on a reset count.
     - serious
     - Only a response naming a live entry (agent, sequence number and
       check) is queued. No probe leaves for ``DRAIN`` cycles after
       ``rst_n``. Credits restart full on both sides.
     - ``test=reset_main``, ``test=credits``, ``test=mixed``
   * - R7
     - ``ring_rst_n`` alone after a completed write flips the request toggle
       back, so the ``clk`` side sees a new access. ``rst_n`` alone replays
       the last access.
     - serious
     - Each reset is synchronized into the other domain. While either is
       seen, both sides keep their toggles equal and act on nothing.
     - ``test=reset_main``, ``test=reset_ring``
   * - R8
     - 2,760 SRAM inputs need 55 ps of hold plus 8 ps uncertainty at FF
       against about 41 ps of clock to output.
     - minor
     - Macro clock pins about 40 ps ahead of the bank registers, HB delay
       cells allowed for hold repair, hold cells counted apart. The lead
       was not reached: the pins lie 84 um or more from any register, and
       the SRAMs stay on the tool's own macro tree (leads of -39 to +48 ps
       after the tree), so hold repair covers the rest.
     - clock-tree trials C1, ``make check_clock``
   * - R9
     - ``scan_en`` held at 1 in shift stops OpenSTA at every clock gate, so
       gated registers go untimed.
     - minor
     - In ``shift``, ``scan_en`` is timed, bounded to one ``clk`` period
       like the crossings because it reaches both clock domains; in
       ``func`` it is held at 0.
     - ``shift`` mode SDC, with ``scan_en`` timed (placement P4 meets it with
       119 ps to spare; whether every gated register is clocked there was
       not checked)
   * - S1
     - A reused way is marked for its new line; the old round's last answer
       then sends a clear behind the mark, which releases the new round's
       entries and clears pending while a probe is out. A later answer is
       then taken for another line.
     - serious
     - A mark writes nothing while any table entry, stale or answered,
       names its way. Responses also carry the entry's sequence number.
     - ``test=walker``, ``test=credits``
   * - S2
     - A lookup one cycle behind an allocation that displaced line X reports
       a miss for X while an agent still holds X dirty.
     - serious
     - A home-node rule: requests for a victim line, including those in
       flight, wait for its back-invalidation (Slice interface, Home node
       rules).
     - ``test=pipeline``
   * - S3
     - A mark that finds no free table entry still sets pending, so the way
       is never probed again.
     - serious
     - Pending is committed only when the mark allocates its entries (since
       S8, one for every sharer).
     - ``test=credits``
   * - S4
     - A way with a correctable tag error is scanned, the mark compares the
       corrected tag with the scanned one, finds a difference and writes
       nothing, on every sweep.
     - serious
     - The mark takes the corrected tag. An operation that corrects a tag
       word writes it back.
     - ``test=errors``

Later cases S7 to S11 were found in the RTL after the first layouts, each
with a failing case, and the RTL was changed for all five at once.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S7
     - A probe is sent, ``rst_n`` pulses, and the first round after it
       takes the same entry, sequence, agent and line, whose probe waits
       for ``DRAIN``. The late absent answer to the old probe is taken and
       removes a sharer that holds the line.
     - serious
     - An entry is live only once its probe has left on ``probe_req``, in
       both response checks.
     - ``test=late_answer``
   * - S8
     - Ways 0 to 2 of a set list all six agents and way 3 one agent. At
       every visit the first three marks take all 16 entries, and agents 4
       and 5 of way 2 and way 3's agent are never probed.
     - serious
     - A round starts only with an entry for every sharer. A mark that
       finds too few is retried after the next release, and the walker
       leaves the set only with no mark in flight.
     - ``test=walker_full``
   * - S9
     - ``WALK_GAP`` is lowered from ``16'hffff`` to 2 during a gap, and
       the next scan still comes 65,000 cycles later.
     - minor
     - The gap counter counts up against the register's current value.
     - ``test=walk_gap``
   * - S10
     - With 16 ways, a presence-byte injection never happens, because the
       way compare's 4-bit constant is 0.
     - minor
     - The compare is 5 bits wide.
     - ``make bench_ways16`` (``test=inject16``)
   * - S11
     - ``ring_rst_n`` falls just before a ``clk`` edge while a
       ``SLICE_ID`` write is done. The seen-reset signal reaches the
       register's bits at different times, and ``SLICE_ID`` takes a value
       never written. ``rst_n`` can likewise put the ring node's state
       register in any code.
     - serious
     - Each reset enters the other domain through a two-stage
       synchronizer of the receiving clock, and the request toggle takes
       a third stage on the ``clk`` side.
     - ``make bench_reset_monitor`` (``test=reset_edges``)

The change for S7 to S11 was reviewed the same way, from the
requirements, the changed specification and the RTL change, by a reviewer
who had no part in it. It found the two faults below, both in the
documents, and found holding the free-entry count taken a stage early (walker
operations enter at least two cycles apart), the retry's wake-up by the next
release, the count of marks in flight, the new ``sent`` bit against a
response in the same cycle, the gap timing, and the reset crossing margins in
both directions.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A set holds an uncorrectable tag word in a way with no sharers. The
       mark of another way finds it, only repairs the set, and is not
       retried, so its sharers wait for the next sweep, where the documents
       said every probeable sharer is probed in the sweep that scans it.
     - minor
     - The documents name the exception. A retry would wait for a release
       that an empty table never gives.
     - text only
   * - D2
     - An ``rst_n`` pulse of one ``clk`` cycle can fall between two
       ``ring_clk`` edges and never be seen in the ring domain, where the
       specification said the ring node then answers at once with error.
     - minor
     - The specification says so. The ``clk`` side is quiet and answers
       such an access with error, as the interface page requires.
     - text only

Checked and holding
-------------------

The budget review recomputed the floorplan (macro row 544 um of 560 um,
utilization 45.8%), the R2 to R3 trip (about 690 ps of 943 ps), the R4
decode (about 780 ps), channel pin counts, both ECO changes (about 770 ps for
a lookup path at 50%, about 200 ps of 356 ps free for the moved probe pins),
the latency, the pins per edge and the macro power. Static IR drop and the
SLVT share could not be recomputed from the plan and are left to the power
grid and repair runs.

Change after the first routed run
---------------------------------

The change that followed run R6 (read words merged per side, the queue's
drain choice registered a cycle ahead, the smaller die with graded channels,
and ``scan_en`` as a clocked input in shift) was reviewed the same way, by
a reviewer who had no part in it, from the requirements and the changed
specification, with the RTL and the first synthesis of the change at hand.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The synthesized netlist had no east-side merge: every R3 bit was an
       AO221 of banks 3 and 2 and an AO22 of banks 1 and 0, and the scan
       merges paired bank 0 with bank 2. A placement probe then put 248 of
       the 480 kept R3 bits under bank 2, 426 um from bank 0's pins, which
       leaves about 35 ps of the R2 to R3 budget.
     - serious
     - R3 has one register for each side's word, and the two are ORed
       after the registers. (A ``keep`` on the side buses was tried first:
       synthesis kept the wires and still built R3 from the bank words.)
     - run S5's netlist (every west R3 bit is an AO22 of banks 1 and
       0); R2 to R3 setup at SS on C7, +84.6 ps
   * - C2
     - The cycle budget still named a 4:1 select and 1,150 read wires a
       side.
     - minor
     - The Cycle budget is restated for the merged buses from the placed
       design.
     - C7's R2 to R3 paths
   * - C3
     - The specification said that a scan never waits for the pipeline,
       but a scan of bank b still waits while b has an R1 read or a write,
       and the walker section still named the bank's read bus.
     - minor
     - Text corrected: the scan has its own word, and still waits for its
       own bank.
     - text only
   * - C4
     - The area figures did not match the floorplan's report: 9,809 um2 of
       cells and taps, not 9,520, so exactly 46% would need a die of
       73,065 um2, over the 73,000 um2 limit.
     - minor
     - The core is the widest that the die limit allows (46.1%), and the
       specification says that the netlist cannot grow without raising the
       starting utilization.
     - ``make check_floorplan``; the ``goals`` check (``die_area_um2``)
   * - C5
     - With ``-add_delay`` against ``ring_clk`` as well, every ``clk``
       register's ``scan_en`` hold check in shift was referred to
       ``ring_clk``'s latency, about 370 ps earlier than ``clk``'s at SS.
     - minor
     - ``scan_en`` takes one delay, against ``clk``. Both clocks run at
       10 ns in shift with no group between them, so the ``ring_clk``
       registers time it against their own edge.
     - the ``slack`` check in shift at SS and FF

The reviewer found holding: one pipeline read and one scan read at most in a
cycle, never on one bank; the select registers line up with the macro data
in the cycle after the read; the reset sweep, a read after a write, and an
error lookup (no read); zero on both buses in every cycle without a read;
the registered drain choice equal to the combinational one a cycle later;
none of the pipeline model's stalls or bypasses touched; the macro row,
channels and gap on the new core; no crossing losing its bound.
