Clock arrivals of R13 and small gated nets without buffers (CK5)
=================================================================

R13's extracted clk skew is 116.8 ps at SS, and the whole sign-off run on
it (SO13) shows the same pattern at both ends of the worst paths: setup
misses start late at registers behind a clock gate, and FF hold misses
end late at registers behind a gate (the update queue's entries and the
banks' write registers). We dumped the clock arrival at every clock pin of
R13's final database at SS twice, with its SPEF and with the placement
estimate that the tree stage balances on, as in the CK1 record.

=============================  =====  ===============  ===============  ==================
pins                           count  estimate (ps)    SPEF (ps)        SPEF minus estimate
=============================  =====  ===============  ===============  ==================
registers on the main tree     5,676  537.5 to 590.8   546.1 to 626.2   0.1 to 78.1, mean 17.6
registers behind a gate        5,376  541.1 to 577.7   544.8 to 661.6   -0.7 to 96.1, mean 18.2
clock gate inputs                276  357.8 to 492.7   363.4 to 520.6   0.7 to 77.9, mean 16.6
SRAM clock pins                   16  506.5 to 574.2   522.7 to 621.6   15.2 to 58.2, mean 34.4
=============================  =====  ===============  ===============  ==================

Unlike R12, neither group stands out any more. What routing adds is spread
over the whole tree. Per net, the largest increase of wire delay over the
estimate is 44.8 ps, only 10 of 3,677 clock nets add more than 20 ps, and
the skew builds up along paths of several nets. The late pins are the
entries of ``g_entry[2]`` and ``g_entry[13]`` (up to 661.6 ps) and the
write registers of bank 0 (up to 650.7 ps). The early pins are entries'
presence words and the R3 data registers (from 544.8 ps).

The tree leaves the gates at the register tree's leaf level, and each
clone's 30 or so registers sit below two levels of BUFx24 that the builder
adds (one root net and two leaf nets per clone). Probe CK5 tried driving
the small gated nets straight from their gate, with no buffer: nets of up
to 32 registers within 40 um of half-perimeter were left out of the
builder's list, which took 50 of the 276 gated nets. It rebuilt the tree
from R14's placement (the same as R13's) and ran global routing without
repair, and ``make check_clock`` read the global routes at SS:

==============================  ============  ============
figure                          R14 (GRT)     CK5 (GRT)
==============================  ============  ============
leaf balance, latest leaf       585.3 ps      570.2 ps
clk skew                        113.9 ps      136.8 ps
clk insertion                   659.6 ps      661.0 ps
SRAM output setup               -83.4 ps      -105.8 ps
==============================  ============  ============

The estimate's latest leaf came 15 ps earlier, but the routed skew grew by
23 ps, so the change was dropped. A gate driving 30 registers directly
has one long leaf net whose routed delay the estimate misses, the same
fault that the gate tree had in R12. The skew is now a matter of balancing
on routed clock wires rather than of the tree's structure, and no step of
the flow does that yet.

Leaf balance on the global routes (CK6)
---------------------------------------

Since global routing predicts the extraction well (CK1), probe CK6 took
each leaf net's routed excess from R14's global routes and balanced on it.
For every leaf net it added the difference between its latest register on
the global routes and on the placement estimate (median +27.5 ps, up to
+105.2 ps) to the estimate, and ran the flow's leaf balance on R14's tree
database with that offset. The goal was 50 ps below the 98th percentile of
the leaves (640.6 ps), so that the two latest nets did not set it. It put
1,026 more BUFx2 delay buffers on 618 leaf nets, and global routing without
repair followed. At SS with global-routing parasitics:

==============================  ============  ============
figure                          R14 (GRT)     CK6 (GRT)
==============================  ============  ============
clk skew                        113.9 ps      135.3 ps
clk insertion                   659.6 ps      700.3 ps
SRAM output setup               -83.4 ps      -28.7 ps
worst setup                     -188.5 ps     -242.0 ps
TNS                             -60.8 ns      -79.4 ns
worst hold                      -19.0 ps      -59.5 ps
==============================  ============  ============

The offsets do not carry over. The new buffers and the leaves' moved wires
come out of routing later than the estimate again, so the tree spread
further and the latest leaf moved out by 41 ps. The change was dropped. A
balance on routed clock wires needs its delays read again after each
change, which the flow can only do by routing the clock nets again each
round.
