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

Why the resizer could not mend that endpoint was read afterwards on the
global-routing database (global-routing parasitics, fast corner, ``scan_en``
free). ``u_bank_0.presence_word[9]`` is the head of chain 8, so its scan
input comes from the port ``scan_in[8]`` through an input buffer; the port's
delay counts from the mean clock arrival (358 ps). The register's own clock
arrives at 492 ps: the last buffer below the bank write gate
(``clkbuf_1_1__f_u_bank_0.u_write_gate.gated_clk``) reaches its clock pin
over a wire of 80 ps, with a slew of 241 ps, and the gate itself takes
72.6 ps into its long output net. With the six chain cells the hold slack
there read -14.4 ps, and the setup slack +416.8 ps::

  clkbuf_leaf_0_clk/Y                          303.0
  u_bank_0.u_write_gate.gate_cell/GCLK         375.6   (72.6 ps)
  clkbuf_1_1__f_u_bank_0.u_write_gate...       412.3
  u_bank_0.presence_word[9]/CLK                492.4   (slew 241.0, wire 80.0)

A clock pin with a 241 ps slew is far over the 60 ps that the sign-off's
``clocks`` check allows at ASAP7 (at the typical corner). Read over every
clock pin on the same database (the worst of both corners, global-routing
parasitics), 116 of 10,889 are over 60 ps and 31 over 150 ps: presence-word
registers of banks 0 and 2 (28 and 22 over 60 ps, up to 247 ps), the ring
node's output registers on ``ring_clk`` (17, about 195 ps), and a few update
queue, bank write-address and tag-word registers and clock gate clones. The
tree's leaf nets reach them over long wires. On the tree's database
(placement parasitics) the same groups stand out, 52 pins over 60 ps and 19
over 100 ps, none over 150 ps: the long leaf nets come from the tree
itself, and global routing's wires make them worse. On one of them, the
leaf net of bank 0's write gate that holds ``presence_word[9]``, the leaf
buffer stands at x 128.8, y 98.8 um beside a dummy load, and its 11
registers at x 166 to 173, y 78 to 96 um, about 40 um away, beside the
mouth of bank 0's channel, where placement is densest. The buffer was
likely legalized away from its cluster there; the other slow nets were not
read.

Detailed routing (R3)
---------------------

The first pass of the detailed route took 106 minutes of routing (126 with
the pause), on 8 threads, with a peak of 35 GB, and ended with 46,482
violations, most of them on M2 (end-of-line keep-out and shorts)::

  Viol/Layer      M2     M3     M4     M5     M6
  eolKeepOut   13821   2756   2154    198     21
  Short         4332   1531    860    248    332
  Recheck       4245   2820    950    399    151
  EOL           2812    830    443     44      6
  Metal Spacing 1245   3071    892    224     92

Its progress slowed from about 11 minutes for each tenth of the die to 29
for the last but one. The second pass had just started when this record was
written, and the route did not finish before the stop, so no routed
database exists from R3.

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
