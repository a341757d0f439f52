run,date,rtl,ways,stage,cells,area_um2,core_um,wns_ps,tns_ps,hold_ps,overflow,drc,note
S1,2026-12-20,first full RTL,16,synthesis,69069,36880,,,,,,,ORFS synthesis at WC; 10585 flops and 40 clock gates
S2,2026-12-20,first full RTL,12,synthesis,61265,30750,,,,,,,WAYS chosen: nearest the planned 50000 cells
P1,2026-12-20,first full RTL,16,global placement,69069,36880,584 x 146,-21,-395,,,,func SS; worst R5 to probe table
P2,2026-12-20,32fecff,12,detailed placement,61936,30566,528 x 132,-229,-87063,,,,func SS; scan_out[15] -229 and R4 -167; shift -1823 on scan_en
P3,2026-12-20,147e6b3,12,detailed placement,,,528 x 132,-177,-35604,,,,func SS; bypass word registers -177 (push set compare); next R5 paths -65; shift -158 on scan_en; SLVT 0.3%
P4,2026-12-20,29e65e3,12,detailed placement,62598,30700,538 x 134,-4.45,-32.7,,,,func SS after setup repair before legalization; shift met (WNS 0); SLVT 0.2%; CI run of the same commit passed
P5,2026-12-21,6ca652d,12,detailed placement,62857,,538 x 134,-4.42,,,,,func SS ideal clocks; queue free entry now a register
C2,2026-12-21,9ec89d9,12,clock tree and repair,70255 logic,,538 x 134,-42.0,-3030,8.1,,,flow's view after bounded setup and hold repair (placement parasitics); 262 clock gates; clk insertion 510 to 648 ps and skew 138 ps; SRAM lead -39 to +48 ps; SLVT 2.06%
C1,2026-12-21,29e65e3,12,clock tree trials,,,538 x 134,-224,,,,,"trees without repair: RVT vs LVT buffers, clock gate clones, five SRAM clock schemes (runs/C1-clock-tree.rst)"
L1,2026-12-21,9ec89d9,12,sign-off checks on the tree's database,62857,,538 x 134,,,,,,size equiv gatesim structure crossings placement macros pass; rtl fails (107 registers); grid fails (9940 supply pins)
SO1,2026-12-21,9ec89d9,12,sign-off function checks,,,,,,,,,lock design bench coverage mutants goals pass; latency 6 cycles; rate 100%
R1,2026-12-21,9ec89d9,12,global routing,,,538 x 134,-26.1,-3172,,0,,after its setup repair (-179 ps and 1112 endpoints before); overflow 0 after ten rounds (170 after five in a separate run); hold repair and detailed routing not finished
R2,2026-12-21,9ec89d9,12,global and detailed routing,,,538 x 134,-26.1,-3172,-72.6,0,,R1 again from C2's database with c1acb78's hooks; hold repair visited all 1765 endpoints (TNS -1.01 ns left); detailed routing stopped at 60% of its first pass (memory for R3); no routed database
S3,2026-12-21,0d65e08,12,synthesis,63219,30753,,,,,,,frozen RTL: packed counter array; rtl check passes on its placed database (792 s)
P6,2026-12-21,0d65e08,12,detailed placement,,32263,538 x 134,,,,,,45% of the core (flow's report)
C3,2026-12-21,afa361a,12,clock tree and repair,,,538 x 134,-63.3,-6476,,,,flow's view (placement parasitics); hold repair 1191 buffers and 9 chain cells; clk insertion 543 to 688 ps and skew 144 ps; SRAM lead -55 to +53 ps; SLVT 1.70%
R3,2026-12-21,afa361a,12,global and detailed routing,,,538 x 134,-45.1,-3967,-94.5,0,46482,global routing: 0 overflow after ten rounds (352 gcells at the channel mouths after five); setup after its repair (-169.5 before); hold worst before chains; detailed route first pass 106 min with 46482 violations; not finished at the stop; no routed database
SO3,2026-12-21,0d65e08,12,sign-off function checks and CI steps after placement,,,,,,,,,lock design bench coverage mutants goals pass (same five survivors); early sign-off check_place check_vt (0.13%) scan_flush reset_xcheck pass on P6's database
C4,2026-12-21,0d65e08,12,clock tree alone (no repair),,,538 x 134,,,,,,tree step on P6 database; E1 repeats C3 (insertion 688 ps; skew 144 ps); SRAM clock pins off the clock net: 540 ps and 111 ps; with SLVT SRAM branches 543 ps; 109 ps and 16 of 16 leads in window
C5a,2026-12-21,0d65e08,12,clock tree and repair,,,538 x 134,-55.9,-1421,,,,SLVT SRAM branches; 1995 hold buffers; SRAM leads at FF -10 to +13 ps; stopped before global routing
C5,2026-12-21,0d65e08,12,clock tree and repair,,,538 x 134,-53.6,-1395,,,,LVT SRAM branches (flow/sram_clock.tcl); insertion 545 ps and skew 124 ps at SS; SRAM leads 31 to 66 ps at SS and 7 to 26 ps at FF; 1926 hold buffers; SLVT 1.05%
R4,2026-12-21,26dbc9f,12,detailed routing (stopped),,,538 x 134,,,,0,46482,R3 again from its global-routing database: first pass 95 min then 102 min; 46482 violations both times; second pass not a fifth done after 40 min; both attempts stopped; no routed database
R5,2026-12-21,f989e4c,12,global routing,,,538 x 134,-46.7,-3569,,0,,C5 database: 247 gcells over after five rounds and none after ten; setup -183.3 ps before repair; hold 277 endpoints and 286 buffers with none left below 15 ps; clk insertion 616 ps and SRAM leads 23 to 117 ps at SS with routed wires
R6,2026-12-21,21d157a,12,global and one detailed-routing pass; final and GDS,56781,,538 x 134,-110.3,-21690,-9.6,0,31530,C5 database; GRT with M2 60% and M3 45% held back: 390 gcells over after five rounds and none after ten; -56.2 ps after repair (372 hold buffers); first pass 86 min on 8 threads with 91% of its violations in the central gap; 0 antenna violations; timing from SO6 at func SS and FF
SO6,2026-12-21,b06fc13,12,whole sign-off run on R6's final database,56781,,538 x 134,-110.3,-21690,-9.6,,1930,FAIL: routing drc lvs slack clocks electrical open; 16 checks failed on stale pending rows alone; IR 0.94% VDD; power 116.8 mW at TT; shift setup -555 ps on scan_en from the SDC's reference pin
RT,2026-12-21,b06fc13,12,SRAM branch retuning on R6's global-routing database,,,538 x 134,-56.3,,9.2,,,probe: SS leads outside the window 9 -> 2 of 16 with global-routing parasitics; FF 14 -> 16 of 16
P7,2026-12-21,01f5e82,12,placement with one site of padding; tree; global routing (failed),,,538 x 134,-54.5,,,15,,HPWL +5.9%; 2450 hold buffers after the tree; 15 gcells over after ten rounds at bank 1's presence SRAM pin edge; GRT-0116 after repair_design
SO6b,2026-12-21,794a61e,12,sign-off timing and constraint checks on R6's final database,,,538 x 134,-110.3,-21690,-9.6,,,slack sdc constrained exceptions crossings clocks electrical; shift SDC without the reference pin on scan_en: shift setup -56.3 ps at SS on 46 endpoints; sdc constrained exceptions crossings pass
P8,2026-12-21,b06fc13,12,placement at density 0.45; tree; global routing (failed),,,538 x 134,-32.6,,,16,,HPWL +10.3%; fullest 10 um square 48% (P6: 62%); 2590 hold buffers after the tree; global routing 16 gcells over after three restarts over the two presence SRAMs beside the central gap; GRT-0116 after repair_design; no detailed route
P9,2026-12-21,b06fc13,12,placement at density 0.45 with the presence SRAMs beside the gap turned to face it; global-routing probe,,,538 x 134,,,,9,,probe: macro orientation changed outside the repository; GRT probe without tree or repair: 312 gcells over after five rounds (P8's placement: 246) and 9 after ten (2); overflow moved from bank 1's side to bank 2's
G1,2026-12-22,b06fc13,12,gap traffic measured on R6's P8's and P9's placements,,,538 x 134,,,,,,make gap_crossings: 1193 and 1085 nets across the gap's west and east edges in R6; read at half width and write at full width; gap 46.2% full and south bands under 2%; P9's east overflow from queue registers spilled into the channel behind bank 2's presence SRAM
S4,2026-12-22,9349025,12,synthesis,62059,30760,,,,,,,read words merged per side with registered selects; registered drain choice; one R3 register for both sides; design review C1 found the east side unmerged in the netlist
B2,2026-12-22,7d9a22f,12,bench coverage and mutants,,,,,,,,,bench passes (latency 6; rate 100%); mutants 28 of 30 and 20 of 20 caught with the sequence check and the reuse test; 9 and 11 survive (unreachable)
S5,2026-12-22,7d9a22f,12,synthesis,62535,30891,,,,,,,one R3 register a side: every R3 bit an AO22 of its side's two banks
P10,2026-12-22,23bd4c8,12,placement,,,531.8 x 131.8,,,,,,die 72954 um2 at 46.3% starting utilization; channels 12/12/15/18 um; gap 150 um with its SRAMs turned to it; density 0.45; gap 42.6% full; south bands 10.5% and 5.6%; scan chains start and end at the middle
G10,2026-12-22,23bd4c8,12,global-routing probe on P10's placement,,,531.8 x 131.8,,,,1,,probe without tree or repair: 126 gcells over after five rounds (G8 246 and G9 312) and 31 after ten; total overflow 1 at the end; 93 of the 126 east of the gap over bank 2's SRAMs at their write rows
C6a,2026-12-22,444d5f0,12,clock tree with a trunk and leaf balance on R6's placement,,,538 x 134,-40.7,-7690,11.7,,,probe: placement parasitics; skew 50.0 ps at SS (C5 124.4); port register skew 37.0 ps (68.8); insertion 509.5 ps; 1600 hold buffers; TT clock slew 65.7 ps
C6,2026-12-22,23bd4c8,12,clock tree with the trunk on P10,,,531.8 x 131.8,-265.6,,-6.4,,,placement parasitics; skew 69.8 ps SS 58.7 FF; insertion 548.4 ps; 3198 hold buffers; setup miss at queue gate enables behind an unrepaired 16-load net (938 ps slew)
R7,2026-12-22,1f1ddd3,12,global routing of C6 (stopped),,,531.8 x 131.8,,,,1227,,1227 gcells over after five rounds; the router dropped 22 clock nets' NDR and restarted its rounds; stopped after 35 minutes before repair
G12,2026-12-22,1f1ddd3,12,global-routing probe on C6,,,531.8 x 131.8,,,,1419,,probe without repair: 1419 gcells over after five rounds (G10 without the tree: 126); hot spots at bank 1's presence SRAM and the read rows in the gap
C7,2026-12-22,23bd4c8,12,the flow's own clock tree on P10,,,531.8 x 131.8,-275.6,,7.2,,,placement parasitics; skew 146.9 ps SS 98.8 FF; insertion 575.7 ps; 2616 hold buffers; the same gate-enable setup miss as C6
G13,2026-12-22,23bd4c8,12,global-routing probe on C7,,,531.8 x 131.8,,,,0,,probe without repair: 198 gcells over after five rounds and 33 after ten; no overflow at the end; the trunk tree (G12) had 1419 after five
G14,2026-12-22,1f1ddd3,12,global-routing probe on C6 with every non-default rule removed,,,531.8 x 131.8,,,,,,probe: 165 gcells over after five rounds and 59 after ten (G12 with the rules: 1419 after five); the tool's CTS_NDR rules on 1181 tree nets caused the overflow
R8,2026-12-22,23bd4c8,12,global routing of C7 without repair; first detailed-routing pass,,,531.8 x 131.8,,,,0,28526,"GRT SKIP_INCREMENTAL_REPAIR=1: 165 gcells over after five rounds and 16 after ten; no overflow at the end; 0 antenna violations; 20 min; detailed-routing probe FLOW_ROUTE_PASSES=2; first pass 84 min on 8 threads, 36.9 GB, 28526 violations (R6: 31530), 8028 end-of-line keep-out on M2; second pass stopped at the end of the session"
C8,2026-12-22,48bda6e,12,the trunk tree with -apply_ndr none on P10,,,531.8 x 131.8,-265.6,,-6.4,,,placement parasitics; four trunk nets keep their rule; skew 69.8 ps SS 58.7 FF; insertion 548.4 ps; figures equal C6's
G15,2026-12-22,48bda6e,12,global-routing probe on C8,,,531.8 x 131.8,,,,,,probe without repair: 58 gcells over after five rounds (G13 198; G12 1419)
P11,2026-12-22,3737c7b,12,placement with two sites of padding (one at legalization),,,531.8 x 131.8,,,,,,gap 33.2% full (P10 42.6%); south bands 19.4% and about 17% (10.5% and 5.6%); nets across the gap's edges 1712 west and 1664 east (1736 and 1337); global placement 38.8 min
G16,2026-12-22,3737c7b,12,global-routing probe on P11's placement,,,531.8 x 131.8,,,,4,,probe without tree or repair: 239 gcells over after five rounds (G10 126) and 4 after ten; total overflow 4 at the end
C9,2026-12-22,3737c7b,12,the trunk tree on P11 with repair_design before setup repair; global routing (failed),,,531.8 x 131.8,-33.3,,-23.9,453,,setup -33.3 ps after the tree stage (C8 -265.6); 1945 leaf delay buffers; 1296 hold buffers; global route 453 overflow in the south band under bank 1 and GRT-0116 after repair_design
R9,2026-12-22,3737c7b,12,detailed-routing probe on C9 without the global-routing repair (stopped),,,531.8 x 131.8,,,,,,stopped by the end of the session before its first pass ended; no figures
R10,2026-12-22,07d6156,12,placement; tree; global routing without -allow_congestion (failed),,,531.8 x 131.8,-28.1,-2296.9,-8.2,279,,placement 14.4 min; tree stage setup -28.1 ps on 147 endpoints and 1539 hold buffers; global route stopped with GRT-0116: total overflow 279 on M6 in five gcells at bank 2's write rows
G17,2026-12-22,07d6156,12,global-routing probe on R10's tree with 30 rounds,,,531.8 x 131.8,,,,0,,209 gcells over after five rounds; no overflow after 13 rounds; 0 antenna violations
G18,2026-12-22,07d6156,12,global-routing probe on R10's tree with 30 rounds and 15% of M6 held back,,,531.8 x 131.8,,,,0,,7 gcells over after five rounds; no overflow after 10 rounds; 0 antenna violations; settings taken into the flow
ST1,2026-12-22,a3749b4,12,scan-enable tree on the CI global placement of 8edb9fc (old tree against planned),,,531.8 x 131.8,,,163.1,,,shift SS placement parasitics ideal clocks: SE insertion max 803 -> 644 ps; worst SE slew 277 -> 130 ps; 523 -> 634 repeaters; hold slack is scan_en's
R11,2026-12-22,a3749b4,12,synthesis to global routing with the planned scan_en tree,74428,,531.8 x 131.8,-186.9,-61105,-51.0,0,,"placement 25.4 min; tree 45.9 min, setup -21.6 ps after its repair; GRT 157 gcells over after five rounds, none after ten; GRT timing SS func from a 181 ps launch-capture clock difference at the R3 gate clone; 448 SE pins over 320 ps slew from clock gate clones"
D11,2026-12-22,a3749b4,12,detailed-routing probe on R11's global route (stopped in pass 20 by mistake),74428,,531.8 x 131.8,,,,,24,violations by pass 24459 3624 2784 71 45 45 30 ... 24; pass 0 16 min at 18 GB; all 24 left are Rect Only on M5 on the trunk's double-width nets
R12,2026-12-22,a6be466,12,R11's placement; tree; global routing; detailed routing to zero violations; final and GDS,73900,,531.8 x 131.8,-269.4,-90310,-141.9,0,0,"router: 24548 3615 2501 37 5 5 0 violations in 49.4 min at 18.8 GB; 0 antenna; GRT 126 gcells over after five rounds; timing from SO12 (no repair after the tree stage); cells are logic cells without taps, ties, macros and fill"
SO12,2026-12-22,a6be466,12,whole sign-off run on R12 (SIGNOFF FAIL),73900,,531.8 x 131.8,-269.4,-90310,-141.9,,,"routing and lvs pass; slack, electrical (171 pins over 320 ps at SS), clocks (TT clock-pin slew 144.9 ps) fail; IR 2.14/1.79%; check_clock with SPEF: skew 234.0 ps, insertion 742.1 ps at SS"
E13,2026-12-22,a6be466,12,I/O ECO on R12's final database (stopped in its detailed route),,,531.8 x 131.8,,,,,,probe pins at x 444.4 to 487.1 um; 180 of 83096 cells added or changed (0.22%); port paths after GRT: lookup in +51.7 out +205.9 probe in +50.4 out 0.0 ps at SS; first ECO routing pass at 80% with 1451 violations after 16 min at 20 GB when stopped
CK1,2026-12-23,c01c440 (clusters of 2),12,tree without repair and global routing without repair on R11's placement (probe),,,531.8 x 131.8,,,,0,,"gate tree clustered in pairs within 20 um: 144 gate sinks, depth 5 to 6; check_clock at global routing: skew 137.4 ps, insertion 646.0 ps (R12's tree: 217.0, 724.0)"
CK3,2026-12-23,c01c440,12,tree without repair and global routing without repair on R11's placement (probe),,,531.8 x 131.8,,,,0,,"gate tree clustered by four within 20 um; check_clock at global routing: skew 107.3 ps, insertion 636.8 ps"
E14,2026-12-23,a6be466,12,ECO tries E14 to E17 on R12's routed database (4 threads),,,531.8 x 131.8,,,,,,"setup repair with incremental global routing stopped with GRT-0703 (E14); an ECO route keeping untouched wires: 3785525 violations after its first pass (E14b); crash in the router's callback without a route (E15); RSZ-0074 in buffering (E16); 490 ps of false hold at port registers with ideal clocks (E17)"
R13,2026-12-23,c01c440,12,R11's placement; tree with gate clusters of four; global routing; detailed routing to zero violations; final and GDS,74575,,531.8 x 131.8,-238.2,-103500,-59.6,0,0,"router: 24537 3559 2670 30 3 3 0 violations in 51.4 min at 18.7 GB; GRT 105 gcells over after five rounds; check_clock with SPEF: skew 116.8 ps SS / 109.5 ps FF, insertion 661.6 ps SS; two of bank 3's SRAM clocks behind bank 3's write gate (equiv and gatesim fail); timing from SO13"
E18,2026-12-23,399c3d5,12,ECO on R12's routed database: repairs against the extracted clock; full global and detailed route (4 threads),,,531.8 x 131.8,-215.8,-76031,-69.2,0,0,"repairs 3 min: 403 cells resized (354 Vt swaps), 170 hold buffers, 61 delay cells, 59 design-repair buffers; 1507 instances added, moved or changed; router 24584 3536 2637 50 2 2 0; own extraction; hold from a separate STA session (SS clk -18.3 ps, FF -69.2 ps); no signoff run"
CK5,2026-12-23,fed7bfc,12,tree without repair and global routing without repair on R14's placement (probe),,,531.8 x 131.8,,,,0,,"50 of 276 gated nets (up to 32 registers within 40 um) driven by their gate without buffers; check_clock at global routing: skew 136.8 ps, insertion 661.0 ps (R14 at global routing: 113.9, 659.6); dropped"
R14,2026-12-23,fed7bfc,12,R13's placement and tree; SRAM clock taps outside gated trees; global routing; detailed routing to zero violations; final and GDS,74473,72954,531.8 x 131.8,-187.3,-81370,-68.3,0,0,"router: 24277 3356 2306 38 10 10 0 violations in 56.7 min at 19.1 GB; GRT 118 gcells over after five rounds; SO14: equiv, gatesim, power (120.6 mW), IR (0.90%), rtl, DRC, LVS pass; check_clock with SPEF: skew 123.5 ps SS / 122.1 ps FF, insertion 658.5 ps SS; timing from SO14"
R15,2026-12-23,7d929d2,12,synthesis to global routing with the registered bypass selects (-nofsm),,,531.8 x 131.8,-255.6,-54781,-47.2,0,,"global-routing parasitics: bypass tag words 370 failing at -128.7 ps (R14) to 36 at -27.2 ps; clk skew 174.7 ps at global routing (R14: 113.9); leaf balance 351 buffers (R14: 2061); routing stopped for E19's route"
CK6,2026-12-23,fed7bfc,12,leaf balance on R14's tree with each leaf net's global-routing excess added; global routing without repair (probe),,,531.8 x 131.8,-242.0,-79410,-59.5,0,,"1026 more delay buffers on 618 leaf nets; check_clock at global routing: skew 135.3 ps, insertion 700.3 ps (R14: 113.9, 659.6); dropped"
E19,2026-12-23,2c5c1d5,12,I/O ECO on R14: probe pins to the east fifth; repair in the port cones; every signal net routed again; final and GDS (8 threads),,72954,531.8 x 131.8,-204.2,-90230,-66.5,0,0,"first try stopped in DRT with DRT-1231 on kept frozen wires; second: 164 buffers, 7 resized (0.20%); router 25117 3656 2691 39 7 7 0 in 54 min; SO14eco: frozen, equiv, gatesim, DRC, LVS, routing pass; port paths meet (probe in +9.9 ps)"
R16,2026-12-23,7d929d2,12,R15's global route; detailed routing with the routed-database ECO to follow (stopped in the router's third pass),,,531.8 x 131.8,,,,0,,"first router pass 15351 violations; stopped for R17 and R18, which repair before the router"
R17,2026-12-23,7d929d2 (flow fa74563),12,R15's global route; first timing repair at global routing; detailed routing to zero violations; final and GDS,,72954,531.8 x 131.8,-150.2,-26300,-40.8,0,0,"repair: 127 design buffers, 81 resized, 458 hold buffers, global route again without overflow (12 min); at global routing setup -149.0 ps, FF hold -40.3 ps; router 23205 3209 2197 29 0 in 47.2 min at 19.2 GB; SO17: equiv, gatesim, power (119.6 mW), IR, rtl, DRC, LVS, routing, mutants pass; setup -150.2 ps on 851 endpoints, FF hold -40.8 ps on 135, 309 slew pins at SS; check_clock skew 151.4 ps SS / 131.7 ps FF, insertion 634.2 ps SS"
R18,2026-12-23,7d929d2 (flow c55111b),12,R17's first repair and the second timing repair at global routing; detailed routing to zero violations; final and GDS,73323,72954,531.8 x 131.8,-52.1,-525,-11.3,0,0,"second repair: 1315 resized (1213 Vt swaps), 302 delay cells, incremental global route; at global routing setup +10.8 ps, FF hold -4.1 ps; router 23329 3205 2124 41 1 1 0 in 59.2 min at 19.4 GB; SO18: equiv, gatesim, power, IR, rtl, DRC, LVS, routing, port register skew pass; setup -52.1 ps on 40 endpoints (queue drain to bank write words), FF hold -11.3 ps on 14, 269 slew pins at SS, 293 clock pins over 60 ps at TT; check_clock skew 149.4 ps SS / 130.1 ps FF, insertion 631.6 ps SS; SLVT 4.59%; scan_flush 16 chains pass"
E20,2026-12-23,7d929d2 (flow c55111b),12,I/O ECO on R18 (make eco_io with the work folder on R18); every signal net routed again; final (8 threads),,72954,531.8 x 131.8,,,,0,0,"155 buffers, 12 resized; router 23191 3293 2168 38 7 7 0; eco_checks pass: 0.19% of frozen instances added or changed, 75 probe ports east of 428.890 um, SLVT 4.59%, each bad case fails; no signoff run on it yet, and make eco_ports not run"
R20,2026-12-23,7d929d2 (flow bea659c),12,release run: make signoff from a clean checkout with an empty build folder; flow to GDS; frozen sign-off SO20 with own checks and views,73323,72954,531.8 x 131.8,-52.1,-525,-11.3,0,0,"flow 1 h 54 min on 8 threads; repeats R18 stage for stage (repairs 1315 resized and 302 delay cells; router 23329 3205 2124 41 1 1 0 in 31.6 min at 19.1 GB); SO20: SIGNOFF OPEN, 25 checks pass, every figure as SO18 (power 119.7 mW, IR VDD 1.52%); own checks pass but check_clock (skew 149.4 ps SS, insertion 631.6 ps); views written"
E21,2026-12-23,7d929d2 (flow bea659c; final stage a4295f7),12,release run's I/O ECO on R20; every net routed again; final and GDS after the make fix (make -j2 signoff_revised); SO20eco,,72954,531.8 x 131.8,-160.4,-10130,-106.5,0,0,"155 buffers, 12 resized, one resized cell moved (0.20%); router 23191 3293 2168 38 7 7 0 in 34 min at 21.8 GB; first GDS step failed (do-6_report and do-gds side by side under make -j2); SO20eco: SIGNOFF FAIL on frozen placement (input625 moved 1.13 um), slack, clocks (329.4 ps clock-pin slew at TT) and electrical open; eco_checks pass; eco_ports: probe in -42.8 ps on 3 ports"
R19,2026-12-23,four drain copies (R19 record),12,synthesis to global routing with four copies of each bank's drain choice (6 threads; nice 19 beside the release run),,,531.8 x 131.8,7.6,0,-20.6,0,,"global-routing parasitics after both repairs; write words within 60 ps: 1 (R20: 112); 1001 resized and 1262 delay cells, 8 hold endpoints still negative; bench, coverage and mutants pass on the RTL; not routed"
E22,2026-12-24,7d929d2 (flow of this record),12,I/O ECO on R20 with the clock nets' wires kept; every other net routed again; final and GDS; partial sign-off (frozen slack clocks electrical) and eco_ports,,72954,531.8 x 131.8,-165.8,-13920,-7.4,0,0,"1993 clock nets kept, 73168 routed again; router 25441 2185 997 17 2 2 0 in 31 min; clock-pin slew at TT 162.7 ps on 289 pins (E21: 329.4 on 372); FF hold -7.4 ps on 24 (E21: -106.5 on 295); setup -165.8 ps on 323; frozen placement fails on the same moved cell; probe in -36.8 ps on 3"
E23,2026-12-24,7d929d2 (flow of bca4913's ECO script while it was written),12,try of the two-round ECO repair on R20; final and GDS by hand; partial sign-off (frozen slack clocks electrical) and eco_ports,,72954,531.8 x 131.8,-150.2,-6593,-12.0,0,0,"the script file was edited during the run and the run ended with a Tcl error after writing its database (OpenROAD reads a script in pieces); figures are a preview only, and E24 repeated every count of it; 7 resized cells back to their frozen size and place, 0 moved; frozen passes"
R21,2026-12-24,7d929d2 (flow bca4913),12,release run 1.0: one make signoff from a clean checkout with an empty build folder; flow to GDS; SO21 with own checks and views,73323,72954,531.8 x 131.8,-52.1,-525,-11.3,0,0,"flow 1 h 46 min on 8 threads; repeats R20 and R18 stage for stage (router 23329 3205 2124 41 1 1 0 in 28.8 min, peak 18.8 GB); SO21: SIGNOFF OPEN, 25 checks pass, every figure as SO20; own checks pass but check_clock (skew 149.4 ps SS, insertion 631.6 ps); DRC passes with --seed 2; views written"
E24,2026-12-24,7d929d2 (flow bca4913),12,release run 1.0's I/O ECO on R21 (same make signoff); clock nets' wires kept; two repair rounds; every other net routed again; SO21eco with eco_checks and views,,72954,531.8 x 131.8,-150.2,-6593,-12.0,0,0,"156 buffers, 43 resized, 7 resized cells back to their frozen size and place, 0 moved (0.24%); router 25183 2083 1020 12 2 2 0 in 31 min at 21.7 GB; SO21eco: SIGNOFF OPEN, 26 checks pass with frozen; slack (setup -150.2 ps on 234), clocks (165.6 ps on 292) and electrical (286 slew pins SS) open; eco_checks pass; DRC passes with --seed 2"
E25,2026-12-24,7d929d2 (flow bca4913; script copy outside the repository),12,try: E24's ECO script with -critical_nets_percentage 10 on the full global route (8 threads),,72954,531.8 x 131.8,,,,0,,"the global route's reports came out the same as E24's (only the runtime differs) and the router's first pass ended with the same 25183 violations, so the option gives the router no other guides on this database; stopped in the router's second pass; the setup repair after the ECO's route stays to be written"
V1,2026-12-24,7d929d2 (flow bca4913; probe script outside the repository),12,probe: setup repair by Vt swap alone on the routed databases of release run 1.0 (R21 and E24) with their extracted SPEF at both corners; clock nets and their cells and every register and clock gate dont_touch; nothing written back (4 threads),,72954,531.8 x 131.8,,,,,,"before: R21 -52.07 ps (TNS -525.0), E24 -150.23 ps (TNS -6592.6), as SO21 and SO21eco; after: R21 +1.24 ps with 43 Vt swaps, E24 +0.45 ps with 117; a run with size-ups too on E24: +0.02 ps with 116 cells (18 up); ASAP7's R, L and SL cells share footprint and pin shapes (LEF), but in these sessions the swaps also dropped the detailed wires of the swapped cells' nets (83 nets without a wire in a copy of R21 written after the swaps; the global router's incremental mode was on, which the resizer needed, and which step dropped them was not read), so the figures after the swaps rest on estimates for those nets; the same swaps in a trial flow stage on a copy of R21: extraction before them read -52.07 ps and -11.31 ps as SO21, and the stage stopped on the unrouted nets; a swap that keeps the wires is not written"
V2,2026-12-24,7d929d2 (flow of the commit that adds flow/vt_swap.tcl),12,the new Vt-swap stage (5_4_vt) and the final stage on a copy of R21's routed database (make final with the build folder on the copy); partial sign-off (slack clocks electrical routing lvs equiv parasitics),73323,72954,531.8 x 131.8,1.2,0,-11.3,0,,"extraction before the swaps: -52.07 ps setup and -11.31 ps FF hold, as SO21; 43 Vt swaps, nets with a wire 75257 before and after; sign-off: setup at func SS +1.2 ps (TT +190.5, FF +260.8), hold as SO21 (FF -11.3 ps on 14), routing, LVS, equiv and parasitics pass, clocks and electrical as SO21; DRC, IR, power and the rest not run; not in a release run"
R22,2026-12-24,ee9c9f5 (flow 14c3bb1 with the Vt-swap stage),12,route and final (make final on a clean clone; 8 threads),,72954,531.8 x 131.8,0.7,0,-47.8,0,0,"hold repair after the tree 3288 endpoints and 3281 hold buffers (R21: 2217 and 193): the R3 clock gate hangs on a 164.4 ps leaf and R3 is clocked about 250 ps after its SRAMs; second repair at global routing -221.7 to -4.9 ps in 5551 s (1537 Vt swaps), hold chains 3189 delay cells, 234 endpoints left (-54.2 ps); router 23489 3112 2238 40 4 4 0 in 80.5 min; Vt-swap stage -32.5 to +0.7 ps (estimated swapped nets) with 24 swaps, FF hold -47.8 ps; figures are the flow's own, the sign-off run reads its own"
SO22,2026-12-24,ee9c9f5,12,whole sign-off run of R22 (make signoff with --record; own checks after it),78717,72954,531.8 x 131.8,0.7,0,-93.8,0,0,"SIGNOFF OPEN, 25 pass; setup met at every corner (SS +0.7 ps); hold open at every corner (FF -47.8 ps on 274, SS -20.8, TT -11.7; shift FF -93.8 scan_en to R3); clock-pin slew TT 259.0 ps on 193; slew SS 97 pins; IR VDD 1.82%; power 120.0 mW; check_clock fails (skew 221.7/217.3, insertion 754.3/562.8 ps); check_vt 5.07%; the I/O ECO in the same run stopped with RSZ-3006"
E26,2026-12-24,ee9c9f5 (eco_io.tcl with nets reaching beyond the scope kept out),12,I/O ECO on R22 by hand (8 threads),,72954,531.8 x 131.8,,,,,,"110 nets kept out of the scope; both repair rounds and legalization ran: 173 of 87385 frozen cells added or changed (0.20%), none moved; router first pass 25425 violations; stopped in the router's second pass at the end of the session; no database, no sign-off"
SO22d2,2026-12-25,ee9c9f5,12,DRC of R22 with a second draw of windows (signoff --only drc --seed 2; 6 cores),,72954,531.8 x 131.8,,,,,0,"pass: 0 violations on another 152 of the 756 windows; 109442 markers in the 16 rules that stock blocks break too; 35 min"
E27,2026-12-25,ee9c9f5 (eco_io.tcl of 78fd096; Vt-swap stage of 6d3ebb6 and 3713def),12,I/O ECO on R22 (make eco_io on R22's build folder; 8 threads); every signal net but the clock nets routed again; Vt-swap stage on its route; final and GDS,,72954,531.8 x 131.8,-30.8,-50.5,-48.0,0,0,"151 buffers added and 22 cells resized in place (173 of 87385 frozen cells, 0.20%), 17 resized cells back to their frozen size and place, none moved; 110 nets kept out of the scope; router 25425 1977 880 17 0 in 65 min at 22.4 GB; Vt-swap stage -91.4 to -30.8 ps at SS with 90 swaps, two upsizes of the resizer's Vt move made same-size swaps"
SO22eco,2026-12-25,ee9c9f5,12,whole sign-off run of E27 (signoff run signoff/sf_slice_eco.toml -j 6 --record); eco_checks eco_ports and hand-off views beside it,78717,72954,531.8 x 131.8,-30.8,-50.5,-96.1,0,0,"SIGNOFF FAIL, 26 pass, frozen among them: slack failed on hold at SS and TT, which the pending rows of E24's figures did not key; setup at SS -30.8 ps on 2 (R3 to R4 through five hold-chain cells); hold FF -48.0 ps on 298, shift FF -96.1 ps; clock-pin slew 231.7 ps on 200 pins; slew 166/32/43 pins; IR VDD 1.81%; 120.1 mW; eco_checks pass (0.17%, probe pins, SLVT 5.22%); eco_ports probe out -1.3 ps on 1 port"
SO22ecok,2026-12-25,ee9c9f5,12,"slack, clocks and electrical of E27 with the pending rows keyed to SO22eco's items (signoff --only; 6 cores)",,72954,531.8 x 131.8,-30.8,-50.5,-96.1,,,"all three OPEN: slack 35 of 42, clocks 14 of 16, electrical 7 of 13 items passed; every failing item has its row"
CK7,2026-12-25,ee9c9f5 (flow f10d13f),12,"tree stage on a copy of R22's placement with -distance_between_buffers 50 added to CTS_ARGS (scratch clone; 8 threads)",,72954,531.8 x 131.8,,,,,,"hold repair after the tree 2527 endpoints and 1561 buffers (R22: 3288 and 3281), hold chains then 0 below margin; the gate tree's far leaves unchanged (leaf 69 with the R3 gate 146 um, leaf 72 with the banks' write gates 180 um): the original gates of cloned groups stay where placement put them; not taken into the flow"
CK8,2026-12-25,ee9c9f5 (flow f10d13f),12,"tree stage on a copy of R22's placement with -macro_clustering_size 1 (scratch clone; 6 threads)",,72954,531.8 x 131.8,,,,,,"stopped with signal 11 in findRegInstances from flow/post_cts.tcl after the tree was built; not read further"
CK9,2026-12-25,ee9c9f5 (flow f10d13f),12,"tree stage on a copy of R22's placement with each original clock gate placed at the centre of the registers it keeps (scratch clone; 8 threads)",,72954,531.8 x 131.8,,,,,,"far gate-tree leaves gone (14 nets over 50 um, the R3 gate on leaf 0), but hold repair after the tree 3286 endpoints and 3260 buffers, as R22; not taken into the flow"
CK10,2026-12-25,ee9c9f5 (flow f33e02c),12,"tree stage on a copy of R22's placement with the original clock gates at their groups' centres and clock nets wider than 60 um split (scratch clone; 8 threads)",,72954,531.8 x 131.8,,,,,,"21 nets split with 93 buffers, latest leaf 588.3 ps before the balance; stopped in the balance, since clknet_3_1_0 (60 x 54 um, 383 ps at TT on R22's route) was not split"
CK11,2026-12-25,ee9c9f5 (flow 4efc41c),12,"tree stage on a copy of R22's placement with the committed flow: clock nets split by spread or by an estimated sink slew over 45 ps at SS (scratch clone; 8 threads)",,72954,531.8 x 131.8,,,,,,"68 nets split with 242 buffers, 3874 leaf delay buffers, latest leaf 612.7 ps; hold repair 3574 endpoints, 3565 HB4 cells of which 3087 on scan inputs; estimate at SS: registers 563.1 to 615.1 ps, clock-pin slew at most 61.9 ps, at clock gates 31.3 ps; check_clock's clock-gate nets pass (worst 46.1 um; R22's tree fails, 152.5 um)"
CK11g,2026-12-25,ee9c9f5 (flow 4efc41c),12,"global route of CK11's tree (ORFS do-grt alone, no repair; 8 threads, 13.4 min)",,72954,531.8 x 131.8,,,,0,,"check_clock on the global route: clk skew 93.4 ps and insertion 667.8 ps at SS, 74.4 and 449.1 ps at FF; SRAM input hold at FF -6.5 ps; 31 clock nets with a sink over 60 ps at TT, 7 over 100 ps (worst clknet_leaf_185 182.5 ps)"
CK12,2026-12-25,ee9c9f5 (flow 4efc41c + change),12,"tree stage on a copy of R22's placement with each split group driven by a copy of the net's buffer instead of a new buffer level (scratch clone; 8 threads)",,72954,531.8 x 131.8,,,,,,"68 nets split with 174 copies, latest leaf 683.1 ps before the balance (CK11: 612.7); stopped; not in the flow"
R23g,2026-12-25,ee9c9f5 (flow 4efc41c),12,"make signoff from a clean clone of 4efc41c on 8 threads, read at the end of the repairs at global routing (5_1_grt.odb); the run goes on",,72954,531.8 x 131.8,2.2,0,-12.0,0,,"placement identical to R22's, tree as CK11 (68 nets split, 3874 leaf delay buffers); second GRT repair from -147.2/-59.7 ps to +2.2/-12.0 ps with 804 chain cells, 7 endpoints left (R22: 3189 and 234); check_clock on the repaired global route: skew 138.7 ps and insertion 715.5 ps at SS, 122.1 and 497.2 ps at FF, SRAM input hold at FF +8.6 ps, clock-gate nets pass (46.1 um)"
R23,2026-12-25,ee9c9f5 (flow 4efc41c),12,"make signoff from a clean clone of 4efc41c on 8 threads, read at its routed final database (6_final, 11:36, 4 h 18 min); its sign-off steps and the I/O ECO had not finished",,72954,531.8 x 131.8,0.0,0,-19.7,0,0,"router 23322 3325 2149 29 7 7 0 in 57.7 min (19.1 GB); Vt-swap stage from -46.7 ps (extracted) to +0.02 ps with 19 swaps, hold -19.7 ps; check_clock on the SPEF: skew 154.5 ps and insertion 708.5 ps at SS, 129.8 and 490.9 ps at FF, SRAM input hold at FF -19.7 ps, clock-gate nets pass (46.1 um)"
CK13,2026-12-25,ee9c9f5 (flow 13a260b + change),12,"tree stage and ORFS global route alone on a copy of R22's placement with the leaf balance to within 75 ps (scratch clone; 4 threads)",,72954,531.8 x 131.8,,,,0,,"2619 leaf delay buffers, 1749 hold buffers; check_clock on the global route: skew 131.3 ps and insertion 679.5 ps at SS, 121.2 and 475.5 ps at FF, SRAM input hold at FF -41.3 ps; worse than CK11, not in the flow"
CK14,2026-12-25,ee9c9f5 (flow 13a260b + change),12,"tree stage and ORFS global route alone on a copy of R22's placement with clock wires estimated on M3 from the split on (scratch clone; 4 threads)",,72954,531.8 x 131.8,,,,0,,"69 nets split, 5675 leaf delay buffers, 766 hold buffers; check_clock on the global route: skew 134.2 ps and insertion 723.9 ps at SS, 88.8 and 481.8 ps at FF; worse than CK11, not in the flow"
CK15,2026-12-25,ee9c9f5 (flow 13a260b + change),12,"tree stage on a copy of R22's placement with one-sink groups left unbuffered (scratch clone; 4 threads)",,72954,531.8 x 131.8,,,,,,"181 split buffers, latest leaf 599.6 ps before the balance (CK11: 612.7); stopped in its tree stage's repairs by the end of the session, not read further"
SO23,2026-12-25,ee9c9f5,12,whole sign-off run of R23 (make signoff resumed in the same clone and build folder; --record; own checks after it),78301,72954,531.8 x 131.8,0.02,0,-19.7,0,0,"SIGNOFF FAIL as run, 25 pass: slack failed only on the two pending rows for hold at SS, which had nothing under them; setup met at every corner (SS +0.02 ps); hold FF -19.7 ps on 82, TT -11.6 ps on 2, SS met, shift as func; clock-pin slew TT 144.6 ps on 38; slew 121/44/52 pins; IR VDD 0.92%; power 121.5 mW; check_clock fails (skew 154.5/129.8, insertion 708.5/490.9 ps, SRAM input hold FF -19.7 ps), clock gates pass; check_vt 4.30%; check_clock_gate_case fails as it must on the moved gate"
SO23k,2026-12-25,ee9c9f5,12,"slack, clocks and electrical of R23 with the pending rows keyed to SO23 (signoff --only; 2 cores)",,72954,531.8 x 131.8,0.02,0,-19.7,,,"all three OPEN: slack 38 of 42, clocks 14 of 16, electrical 7 of 13 items passed; every failing item has its row"
E28,2026-12-25,ee9c9f5 (flow 4efc41c),12,I/O ECO on R23 in the same make signoff (8 threads); every signal net but the clock nets routed again; Vt-swap stage on its route; final and GDS,,72954,531.8 x 131.8,-4.2,-4.2,-17.2,0,0,"151 cells added and 33 frozen cells changed (184 of 86969, 0.21%); 15 moved resized cells reverted, but the last legalization moved input610 by 0.162 um unchecked; 113 nets kept out of the scope; router 26486 2086 969 19 2 2 0 in 58.1 min at 22.1 GB; Vt-swap stage -61.1 to -4.2 ps at SS with 42 swaps"
SO23eco,2026-12-25,ee9c9f5,12,"whole sign-off run of E28 (same make signoff, -j 6, --record); eco_checks and hand-off views after it; eco_ports afterwards from a later checkout",78301,72954,531.8 x 131.8,-4.2,-4.2,-17.2,0,0,"SIGNOFF FAIL, 25 pass: frozen fails on placement (input610 moved 0.162 um), slack on the two empty hold/SS rows; setup SS -4.2 ps on 1 (R3 register driving 22.5 fF with 358.8 ps slew); hold FF -17.2 ps on 104, TT -9.4 ps on 2; clock-pin slew 137.4 ps on 39; slew 158/51/40 pins; IR VDD 0.94%; 121.6 mW; eco_checks pass (0.17%, probe pins, SLVT 4.41%); eco_ports all groups met (probe out +22.0, probe in +26.0 ps)"
H1,2026-12-25,ee9c9f5 (flow 4efc41c + hold stage),12,"hold repair on a copy of R23's routed database (scratch clone; 2, 4 and 6 threads), six tries",,72954,531.8 x 131.8,,,,,,"margin unit slip found (-slack_max 5e-12 reads 0 ps: 82 endpoints, 5 reads 239); 264 delay cells at 5 ps mended all in the estimate; a route of the changed nets alone among kept wires had 1504470 violations at 30% of its first pass and was stopped (try 4); with the clock wires kept (10 ps, 590 cells) the first pass ended in DRT-0206 on 336 clock nets (try 5); try 6 routed every net again (22857 3039 2050 29 1 0) and read hold at FF -33.7 ps on 70 endpoints and setup -80.4 ps before swaps, worse than before the stage (-19.7 ps, -46.7 ps)"
SO23ecok,2026-12-25,ee9c9f5,12,"slack, clocks, electrical and frozen of E28 with the pending rows keyed to SO23eco (signoff --only; 3 cores)",,72954,531.8 x 131.8,-4.2,-4.2,-17.2,,,"all four OPEN: frozen 7 of 8, slack 37 of 42, clocks 14 of 16, electrical 7 of 13 items passed; every failing item has its row"
R24g,2026-12-25,"ee9c9f5 (flow a88e3a0, then 26d6bd9 and 0fde1c0)",12,"make signoff on a clean clone from the tree stage, R23's synthesis to placement reused (same inputs, same 3_place checksum); read at the end of the repairs at global routing (5_1_grt.odb); the run goes on",,72954,531.8 x 131.8,5.2,,7.7,0,,"hold chains with their margin: 27 endpoints after the tree (R23: 2), 624 at the second repair with 1111 delay cells and none left negative (R23: 339 negative, 804 cells, 7 left); global route no overflow; tree as R23's"
R24,2026-12-25,ee9c9f5 (flow 0fde1c0 from its route on),12,"the same make signoff, read at its routed, filled database (5_3_fillcell.odb, 17:37); stopped at the start of the hold stage for time",,72954,531.8 x 131.8,,,,0,0,router 22827 3085 2066 33 4 4 0 in 69.2 min at 19.5 GB (8 threads); make takes it up at 5_4_hold
SO25eco,2026-12-27,ee9c9f5 (flow 6ace71d),12,"whole sign-off run of E29, the I/O ECO of R25 (one make signoff from a clean checkout of 6ace71d, run on two machines with the same result); of its report only the two failing items that no pending row covered were read",,,,,,,,,"hold at SS -9.0 ps on 5 of 24448 endpoints in func and 5 of 35965 in shift (20.5 ps in all), worst u_bank_3.g_tag[1].u_tag.u_macro/rd_out[100] to u_waycheck.r3_east_data[228] through one AO22; E28 met hold at SS; every other figure of R25, E29 and their sign-off runs not read"
R25r,2026-12-27,ee9c9f5 (flow 6ace71d),12,"the make signoff of R25 started again on a clean checkout (8 threads); read at its tree, routed, hold-stage and final databases in timing sessions of their own (slow and fast, extracted after the router); stopped for time after the frozen final stage, in the I/O ECO route and the frozen sign-off run",,,531.8 x 131.8,,,-15.3,0,0,"stages repeat R24 (27/29 chains after the tree, 624 endpoints and 1111 cells at global routing, +5.17/+7.66 ps); router 0 violations; before the hold stage hold FF -9.4 ps on 22, SS met; hold stage 370 cells for 351 endpoints, route 0 violations, then FF -15.3 ps on 9, SS met; 68 Vt swaps; SRAM bank 3 rd_out[100] to r3_east_data[228] +49.5/+77.7 ps (SS/FF) on the route, +72.5/+97.3 ps after the hold stage and on the final database"
H2,2026-12-27,ee9c9f5 (flow 56a5928 after the router; R25r's route of 6ace71d),12,"hold stage and Vt-swap stages of the present flow (SS, TT and FF) on a copy of R25r's routed, filled database, 8 threads; the stages' own timing reads on the platform's extraction",,,531.8 x 131.8,-12.0,-12.0,6.7,,0,"input hold SS +19.7, TT +7.5, FF -9.4 on 22, setup -53.9; round 1: 352 endpoints below 10 ps, 373 delay cells, route along the kept global routes 0 violations in 39.2 min (23.0 GB); after it SS +24.4, TT +15.6, FF +6.7, none below 0, one round; 23 Vt swaps, none taken back for hold; setup -12.0 ps on 1 (bank_oldest[15] to u_bank_3.tag_word[74]); vt_apply on R25r's own hold-stage database stopped with FLW-0974 (9 endpoints below 0, no swapped cell on their paths)"
R26,2026-12-27,"ee9c9f5 (flow d8edd61, pulled to 726acc2 before its Vt-swap stage)",12,"make signoff in a clean clone, 8 threads; read at each stage in the stages' own timing sessions up to the frozen final database (13:20); its sign-off runs and I/O ECO not read",,72954,531.8 x 131.8,0.03,0.00,6.9,0,0,"three corners in every session; tree: 17 chain cells, hold SS +32.4 TT +22.4 FF +14.0 (placement); global routing: setup +4.3, 658 chain cells for 498 endpoints, hold SS +24.0 TT +16.1 FF +9.4; router 0 violations in 35.4 min; routed: setup -17.7, hold SS +3.8 TT +1.0 FF -12.6 on 30; hold stage one round, 395 cells, route 0 violations in 33.7 min, hold SS +26.9 TT +16.5 FF +6.9; 12 Vt swaps, none taken back; synthesis to final 4 h 48 min"
SO26k,2026-12-27,"ee9c9f5 (flow d8edd61, 726acc2 from the Vt-swap stage)",12,"signoff --only slack on R26's frozen final database, own output folder, 10.6 min",,,,0.03,,-7.5,,,"setup +0.03 ps at SS; hold in func met at SS, TT and FF (pending rows hold/func/FF, hold/func/TT, hold/shift/TT have nothing under them); hold/shift/FF -7.5 ps on 1 of 35965, scan_en to u_bank_0.tag_word[2]/SE: scan_en untimed in the flow's func sessions (mended for the hold stage in 3f04548)"
