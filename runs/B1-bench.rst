Bench, mutants and coverage (B1)
================================

``signoff run signoff/sf_slice.toml --only lock,design,bench,mutants,coverage``
on commit 29e65e3, in the CI script. All twelve runs pass in about 8 s of
simulation, with ``lookup_rate_pct`` 100 (workload) and
``lookup_latency_cycles`` 6. Lines are 99.56% and branches 99.02% covered.
Mutants: 27 of 30 over all modules and 18 of 20 in control logic are caught
(90% each), and ten more were set aside by the command's own rule (a RAM's
idle pins, unused reads, or scan mode only).

The five survivors, with the reason no reasonable test reaches each:

=====  ===============================================  ==========================================================
 no.   mutant                                           reason
=====  ===============================================  ==========================================================
2      entry 15's sequence number never increments      every legal answer echoes its probe's fields, and ``DRAIN``
                                                        keeps late answers from meeting a reused entry
8      response queue written while full                the walker pops every cycle and one response arrives per
                                                        cycle at most, so the queue never fills
11     clock inverted into entry 8's tag clock gate     the register loads half a cycle early, and nothing reads it
                                                        before the next edge
95     gap counter counts outside the gap phase         the counter is 0 in every other phase (an earlier draw
                                                        proved this equivalent; this run's proof timed out)
98     entry 10's presence-write flag stuck at 1        an update without a presence change still carries the set's
                                                        current presence word, so writing it back changes nothing
=====  ===============================================  ==========================================================

The lines not covered are all in ``sf_ring_node``: a request header without
its data flit, which breaks the two-flit packet rule, and a request waiting
for the acknowledge to settle after a ring reset, with ``rst_n`` arriving in
that wait. No legal packet arrives in time for the second.
