Ways per set from the first synthesis (S1, S2)
==============================================

The plan expected about 50,000 cells with 16 ways and allowed 12 to 16 after
trial synthesis. The first complete RTL was synthesized with the flow's
settings (WC corner, RVT only, no adder map, ``-noabc`` in the synthesis
script and the flow's own ABC pass) at both widths:

====  ======  =======  ===========  ==========================
run   WAYS    cells    flops        area, macros included
====  ======  =======  ===========  ==========================
S1    16      69,069   10,585       36,880 um2 (20 macros)
S2    12      61,265   about 10,100 30,750 um2 (16 macros)
====  ======  =======  ===========  ==========================

Both are over the plan, because the plan counted about 9,000 flops and 41,000
other cells, and synthesis gives about 10,000 flops (R3, R4 and R5 hold the
whole set, the update queue holds 16 encoded entries) and ABC's speed mapping
adds about 5,000 buffers of its own. Twelve ways is the nearer to 50,000, so
the slice is built with ``WAYS = 12``. That drops one tag macro per bank and
cuts capacity to 12,288 lines, and leaves the lookup rate unchanged.

Not checked: whether a different ABC script would bring 16 ways nearer the
plan. The later synthesis of commit 32fecff, with 12 ways, gave 61,936 cells.
