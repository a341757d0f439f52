Cell padding at placement (P11, G16, C9)
========================================

After R8 the detailed router's first pass left 8,028 end-of-line keep-out
violations on M2 among the central gap's cell pins. P11 placed commit
3737c7b's design, which is P10's floorplan and density (0.45) with two sites
of padding a side at global placement and one at legalization, to spread
those pins. Global placement took 38.8 minutes on 8 threads. The gap's
crossings and fill were read with ``make gap_crossings`` on the
``3_3_place_gp`` database.

=====================================  ==========  ==========
P10 to P11                             P10         P11
=====================================  ==========  ==========
gap cell fill                          42.6%       33.2%
south band west of the gap             10.5%       19.4%
south band east of the gap             5.6%        about 17%
nets across the gap's west edge        1,736       1,712
nets across the gap's east edge        1,337       1,664
legalized HPWL (um)                    not read    949,780
=====================================  ==========  ==========

The padding thinned the gap as intended, but the walker and the probe
egress and response logic moved out into the band east of the gap and part
of the update queue into the band west of it (4.9% and 7.2% of its cells in
the two south-west squares read). The east edge gained 327 crossings.

G16 routed P11's ``3_place`` globally as G10 did P10's, without the tree
or repair, with the same layer reductions (M2 60%, M3 45%), on 4 threads
in 6 minutes.

==================================  =======  =======
                                    G10      G16
==================================  =======  =======
gcells over after five rounds       126      239
gcells over after ten rounds        31       4
total overflow at the end           1        4
wirelength (um)                     not read 1,465,556
==================================  =======  =======

M7 carried 3.6% of its tracks and M2, M4 and M6 about 41%, so the
horizontal layers carry the strip's traffic as before.

C9 built the tree on P11 (the trunk tree, with repair_design now run before
the setup repair, flow/post_cts.tcl) in 41 minutes at 2.4 GB. It cloned 236
gates and placed 1,945 leaf delay buffers (C8: 1,274). Repair fixed 22 slew
and one capacitance violation with 86 buffers, and the setup repair ended at
-33.3 ps on 588 endpoints, worst at ``u_waycheck.r4_tag_word[292]`` (C8 at
the same stage: -265.6 ps, which the repair order explains). Hold repair put
1,296 buffers and left -23.9 ps at ``u_bank_2.write_address[0]/SI`` before
the delay chains.

Global routing of C9 with the flow's repair failed. The first route had 526
gcells over after five rounds and 8 after ten, and ended with a total
overflow of 453, 443 of it on M6, in 17 gcells at x 125 to 200 um and y 20
to 60 um. That is the south band under bank 1, where the padded queue cells
had gone. The nets there were placement buffer nets, the banks' tag and
presence read data and the queue entries' gate clones. The flow's
repair_design then put 305 buffers, and its incremental route stopped with
GRT-0116, as P7's and P8's did.

So the padding moved the congestion from the gap's pins into the band
under bank 1. It is taken out again, and global routing skips the flow's
repair (``SKIP_INCREMENTAL_REPAIR``), as R8 did, since its incremental route
has failed on every tree since P7. The routed-database ECO stands in for
it. R9, a detailed-routing probe of C9 without that repair, was stopped by
the end of the machine's session before its first pass finished, and gave
no figures. The logs of P11, G16, C9 and R9 were not kept, so the figures
above are those read while the runs went on.
