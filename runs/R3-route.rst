Frozen RTL to global routing (S3, P6, C3, R3) and its sign-off checks
=====================================================================

The flow ran from the frozen RTL (commit 0d65e08, the packed event counter
array) through synthesis, floorplan, placement, the clock tree, global
routing and into detailed routing, on 8 threads, in a clean build folder of
its own. Synthesis to placement ran the hooks of commit 0d65e08; the clock
tree and global routing ran those of commit afa361a (hold repair, then
delay-cell chains where it stalls, ``flow/hold_chains.tcl``). Commit
07670a7's flow makes the same steps. The detailed route stood still for 21
minutes while another route (R2, in ``runs/R1-route.rst``) held the memory:
two detailed routes at once need about 50 GB of the machine's 47.

Synthesis and placement (S3, P6)
--------------------------------

Synthesis gave 63,219 cells and 30,753 um2 (62,873 and 30,726 um2 before
the change); the counters are now registers ``u_registers.counters[0]`` to
``counters[111]``. Placement ended at 32,263 um2, 45% of the core.

The ``rtl`` check, run alone on the placed database (its nets renamed as
``flow/pre_final_report.tcl`` does), passed, where it failed on 107
registers of the tree's database before the change (run L1)::

  PASS  rtl          7 of 7 items passed, 792 s
        note: compared only with scan_en = 0
        note: not a full proof: 664 of 34893 compare points rest on 20000
              random cycles (u_update_queue.g_entry[0].tag_word[127], ...)

Clock tree (C3)
---------------

Setup repair after the tree took the worst slack to -63.3 ps (TNS -6.48 ns,
775 endpoints) in the flow's view with placement parasitics. Hold repair
visited 2,728 failing endpoints in 12 minutes and put 1,191 hold buffers
(area +0.8%); its worst endpoint, ``u_bank_0.tag_write_enable[0]/SI``,
stayed at -27.2 ps from about the 600th endpoint on. The chains then put 9
delay cells ahead of the three endpoints still below the 15 ps margin, and
left none negative. The project's clock check (``make check_clock``, SS,
placement parasitics) read:

=========  =========  ==========================  ===========
clock      registers  insertion min, mean, max    skew
=========  =========  ==========================  ===========
clk        10,496     543, 618, 688 ps            144 ps
ring_clk   131        197, 207, 246 ps            49 ps
=========  =========  ==========================  ===========

The SRAM leads over their driving registers ranged from -55.1 to +53.1 ps,
and 13 of the 16 lay outside the 25 to 55 ps window. The SLVT share was
1.70% (``make check_vt``).

Global routing (R3)
-------------------

After five rounds 352 gcells still overflowed, all horizontal and all at the
channel mouths beside the central gap, where the bank buses turn into the
SRAM pins (report ``congestion-5.rpt``, gcells counted in 20 um squares)::

  overflowing gcells   x (um)   y (um)
  150                  180      100
  108                  340      100
  47                   340      120
  16                   360      100
  10                   160      100

After ten rounds no layer overflowed:

=====  ===========  ========  ======
layer  resources    demand    usage
=====  ===========  ========  ======
M2     1,393,185    390,334   28.0%
M3     1,803,905    466,774   25.9%
M4     1,391,903    366,256   26.3%
M5     1,574,780    207,617   13.2%
M6     1,224,498    413,196   33.7%
M7     1,232,152    26,850    2.2%
=====  ===========  ========  ======

Repair with global routing parasitics took setup from -169.5 ps (1,802
endpoints, worst at ``u_waycheck.r3_set_data[307]``, the bank read into R3)
to -45.1 ps (TNS -3.97 ns, 741 endpoints) in 16 minutes. Hold repair
visited 826 endpoints in 14 minutes and took hold TNS from -9.56 to
-0.19 ns with 113 buffers, its worst endpoint
``u_bank_0.presence_word[9]/SI`` held at -94.5 ps throughout; the chains
put 22 delay cells ahead of six endpoints and left that one negative, at six
cells, the most a chain takes. The global routing stage took 54 minutes.

Detailed routing (R3)
---------------------

The detailed route had run 88 minutes of its first pass, to 80% with 29,962
violations open and 33 GB of memory, when this record was written; it had
not finished.

Sign-off checks (SO3)
---------------------

``signoff run signoff/sf_slice.toml --only
lock,design,bench,coverage,mutants,goals,faults,rebuilt,levels,record
--record`` on the frozen RTL, and the CI's steps after placement on the
placed database (P6):

=================================  ======  ====================================
check                              result  figures and findings
=================================  ======  ====================================
lock, design                       pass    2 and 14 items
bench                              pass    16 of 16 items, 115 s
coverage                           pass    3 of 3 items, 129 s
mutants                            pass    the same five survivors as in
                                           ``runs/B1-bench.rst``, 335 s
goals                              pass    latency 6 cycles, rate 100%
rebuilt, levels, faults            N/A     no view, hardened block or fault
                                           listed
record                             N/A     3 figures written, not compared
early (placed database)            pass    lock, placement, sdc, constrained,
                                           exceptions; ideal clocks, no
                                           parasitics
check_place and its bad case       pass
check_vt                           pass    SLVT share 0.13% at placement
scan_flush                         pass    all 16 chains, 828 shifts, 126 s
reset_xcheck                       pass    20 of 20: no control output
                                           unknown after reset, on the
                                           synthesized netlist
=================================  ======  ====================================
