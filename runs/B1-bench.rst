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

Survivors after the read-bus change (B2)
----------------------------------------

``signoff run signoff/sf_slice.toml --only lock,design,bench,mutants,coverage``
on the RTL of commit 7d9a22f (read words merged per side, one R3 register a
side, registered drain choice), with the bench of the next commit. Two
tests were added for the survivors of B1 that a legal stimulus can reach,
and the reference model now checks each probe's sequence number against the
last one its table entry sent (the specification, Probe table). The sign-off
limits a bench to twelve runs, so the new ``reuse`` test is chained after
``one_bank`` in one run (``+test=one_bank+reuse``), each chained test after
an ``rst_n`` pulse. All runs pass, with ``lookup_rate_pct`` 100 and
``lookup_latency_cycles`` 6. Mutants: 28 of 30 over all modules and 20 of
20 in control logic caught, three more proved equivalent (among them the gap
counter, whose proof had timed out in B1).

=====  =================================================  ================================================================
 no.   mutant                                             result
=====  =================================================  ================================================================
2      entry 15's sequence number never increments        caught by ``mixed``: the probe carries sequence 0 where the
                                                          entry's last probe carried 0
97     queue entry 10's presence-write flag stuck at 1    caught by ``one_bank+reuse``: a presence error injected on a
                                                          read of line X, then an upgrade of line Y in the same set that
                                                          changes only a tag word; the mutant writes the old presence
                                                          word back and erases the flip
94     gap counter counts outside the gap phase           proved equivalent: the counter is 0 in every other phase
9      response queue written while full                  survives: the queue is popped in every cycle in which it holds
                                                          a response and takes one a cycle, so it never holds two
11     clock inverted into entry 8's tag clock gate       survives: the register loads the same value half a cycle early,
                                                          and nothing reads entry 8 in that half cycle
=====  =================================================  ================================================================

The ``reuse`` test reaches the presence-write flag of queue entries 0 to 13
with a mutant applied by hand outside the repository; entries 14 and 15 are
not reached, since the test never places the upgrade that high in the
queue.
