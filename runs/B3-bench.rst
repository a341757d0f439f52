Bench and mutants after the S7 to S11 change (B3)
==================================================

Five defects were found in the RTL after the layouts (S7 to S11 in the
design review table): a late answer closing a round whose probe still
waited in the egress queue, marks that took only the free entries so the
same ways and agents lost at every visit, a lowered ``WALK_GAP`` that waited
for the old gap, presence injection that never matched with 16 ways, and
each reset reaching the other domain asynchronously. The RTL change for all
five is commit ee9c9f5. Each defect got a test that ends in ``BENCH FAIL``
on the RTL before the change (commit 14c3bb1) and passes after it:

=============================  ====================================================================
test                           failing line on the RTL of 14c3bb1
=============================  ====================================================================
``late_answer`` (S7)           answer to a probe sent before rst_n ...: register 12 reads 0000,
                               expected 0001
``walker_full`` (S8)           the first sweep ended with the probe table full, and probes of agent
                               4 of way 2: 0, agent 5 of way 2: 0, agent 2 of way 3: 0
``walk_gap`` (S9)              next set after WALK_GAP was lowered to 2 ...: no probe of line
                               c30001007 agent 2 within 120 cycles
``inject16`` (S10, 16 ways)    arm returns to 0 once the flip of way 12 bit 0 is written: register
                               04 reads d800, expected 5800
``reset_edges`` (S11, with     ring_reset_seen went to 1 at 520.014 ns, not on a clk rising edge
the monitor)                   (last one at 519.121 ns)
=============================  ====================================================================

The sign-off bench check allows twelve runs, no parameter override of the
slice and no reference inside it. The four port-level tests therefore share
one entry, ``reset_main`` and ``reset_ring`` now share one, and the 16-way
build and the reset monitor are make targets (``bench_ways16``,
``bench_reset_monitor``) in CI. The bench's ``reset_edges`` alone checks only
the port-level reset rules.

Two older tests assumed the old partial rounds. ``reuse`` gives each line two
sharers instead of three, since rounds of three never fill entry 15, and
``credits`` now expects the walker to wait at a reused way named by an old
round whose probe has no credit (``SWEEPS`` held over 20,000 cycles), where
it used to sweep past it.

Mutants
-------

``signoff run signoff/sf_slice.toml --only lock,design,bench,mutants,coverage``
on ee9c9f5 with the bench of e0fe854 failed the mutant check: 24 of 30 over
all modules (85% needed). Two tests were added (dbdaf3b), chained after
``credits``, and the same command then passed every check:

=====  ==================================================  ===============================================================
 no.   mutant                                              result with dbdaf3b
=====  ==================================================  ===============================================================
20     entry 7's ``sent`` bit set by any other entry's     caught by ``lone_probe``: answers naming entries whose probes
       departure and not by its own                        wait for a credit must be dropped, and each entry is once the
                                                           only probe sent since the last answer. A hand-made copy of the
                                                           mutant for each of the 16 entries fails too
18     ``retry_wait`` stuck at 0                           caught by ``mark_retry``: a waiting round must not start before
                                                           a clear releases entries
27     queue entry 14's supersede term stuck at 0          survives: no push reaches queue entries 14 and 15 (the
                                                           reservation leaves at most 14 in use)
19     a freed queue entry kept visible one more cycle     survives: the extra cycle never meets a valid operation of that
                                                           bank, since a write is loaded only ahead of a cycle without its
                                                           bank's R1 read
9, 11  as in B2                                            survive, for the reasons given there
93     gap counter counts outside the gap phase            survives in the control draw (19 of 20 caught): every entry to
                                                           the gap phase sets the counter to 0
=====  ==================================================  ===============================================================

With dbdaf3b: bench 16 of 16 items, lines 99.80% (989 of 991) and branches
99.39% (328 of 330) covered, the uncovered ones in ``sf_ring_node`` as in B1,
mutants 26 of 30 over all modules (86.7%) and 19 of 20 in control logic.
``lookup_rate_pct`` stays 100 and ``lookup_latency_cycles`` 6.
