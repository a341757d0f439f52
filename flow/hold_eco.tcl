# Hold repair on the routed database (stage 5_4_hold)
#
# Reads the routed, filled database (5_3_fillcell.odb) and extracts it. Each
# endpoint whose hold slack at the fast corner is below HOLD_ECO_MARGIN (ps,
# default 10) gets HB1xp67 delay cells, at most HOLD_ECO_MAX_CHAIN of them
# (default 4), ahead of the endpoint or ahead of its short branch where the
# endpoint has no setup slack to give (flow/hold_chains.tcl). Every cell
# that was there keeps its place and master (LOCKED through the
# legalization of the new cells). Where no endpoint is short, the input is
# copied unchanged. Otherwise every net is routed again, globally and in
# detail, the clock nets too. Writes 5_4_hold.odb and its SDC, which the
# Vt-swap stage (flow/vt_swap.tcl) takes next.
#
# Reason: the repairs at global routing time hold on the global route's
# parasitics, and the extracted route reads less: R23's routed database
# missed hold at FF by 19.7 ps on 82 endpoints (SO23), SRAM write enables
# and R4-to-R5 words among them, where its global route read -12.0 ps on 7.
# The margin is 10 ps since a new route moves hold again (the I/O ECO's
# route on R23 read -17.2 ps at FF where the frozen route read -19.7 ps).
#
# Keeping wires does not work here. Routing only the changed nets among
# kept wires left 3,785,525 violations after the router's first pass on R12
# (try E14), stopped with DRT-1231 on a kept scan enable on R14 (E19), and
# had 1,504,470 violations at 30% of the first pass on a copy of R23 (probe
# H1, try 4). Keeping the clock nets' wires alone, as the I/O ECO does,
# ended the first pass on that copy with DRT-0206: 336 clock nets had pins
# that their kept wires no longer reached (H1, try 5). The 590 new cells
# stand beside the registers that those nets clock; the cause was not read
# further.
#
# The I/O ECO runs this stage on its own route (HOLD_INPUT, HOLD_SDC and
# HOLD_OUTPUT from eco/eco.mk).

set hold_input [expr {[info exists ::env(HOLD_INPUT)] ? $::env(HOLD_INPUT) : "5_3_fillcell.odb"}]
set hold_sdc [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : "5_1_grt.sdc"}]
set hold_output [expr {[info exists ::env(HOLD_OUTPUT)] ? $::env(HOLD_OUTPUT) : "5_4_hold"}]
set hold_margin [expr {[info exists ::env(HOLD_ECO_MARGIN)] ? $::env(HOLD_ECO_MARGIN) : 10}]
set hold_max_chain [expr {[info exists ::env(HOLD_ECO_MAX_CHAIN)] ? $::env(HOLD_ECO_MAX_CHAIN) : 4}]

source $::env(SCRIPTS_DIR)/load.tcl
load_design $hold_input $hold_sdc
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
source $::env(SF_SDC_FILE)
set_propagated_clock [all_clocks]
# Shift paths are repaired too, as in the flow's other repairs.
unset_case_analysis [get_ports scan_en]

source flow/extract_routed.tcl
sf_extract_routed $hold_output

set block [ord::get_db_block]

# The fill goes, and comes back after the route. The resizer's database
# callbacks reach the global router, which needs its incremental state on a
# routed database (flow/vt_swap.tcl).
remove_fillers
global_route -start_incremental

# Place and master of every cell, to find what the edits changed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

source flow/hold_chains.tcl
unset_dont_use [get_lib_cells HB*]
lassign [sf_hold_chains $hold_margin $hold_max_chain hold_eco] put left
set_dont_use [get_lib_cells HB*]
utl::info FLW 980 "Hold repair on the routed database: $put delay cells, [llength $left] endpoints still negative"
if {$put == 0} {
  file copy -force $::env(RESULTS_DIR)/$hold_input $::env(RESULTS_DIR)/$hold_output.odb
  file copy -force $::env(RESULTS_DIR)/$hold_sdc $::env(RESULTS_DIR)/$hold_output.sdc
  utl::info FLW 987 "No endpoint below $hold_margin ps: $hold_output.odb is $hold_input unchanged"
  exit
}

# Only the new cells move: the others are locked through the legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict get $before $name] ne $now} {
    utl::error FLW 981 "The hold repair moved or changed $name: [dict get $before $name] to $now"
  }
}
if {[llength [$block getInsts]] != [dict size $before] + $added} {
  utl::error FLW 982 "The hold repair removed cells"
}
global_route -end_incremental

# Every net is routed again.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 983 "Hold repair: $added cells added; wires removed before the route: $destroyed"

# The layer adjustments are the flow's (flow/pre_global_route.tcl), and the
# router's settings are the flow's (scripts/detail_route.tcl).
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M6 0.15
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/${hold_output}_congestion.rpt
global_connect
source flow/detail_route_args.tcl
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/${hold_output}_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/${hold_output}_maze.log -verbose 1 {*}[sf_detail_route_args]
set drc_file [open $::env(REPORTS_DIR)/${hold_output}_drc.rpt r]
set drc [string trim [read $drc_file]]
close $drc_file
if {$drc ne ""} {
  utl::error FLW 985 "The router left violations: $::env(REPORTS_DIR)/${hold_output}_drc.rpt"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/${hold_output}_antennas.log
if {![design_is_routed]} {
  utl::error FLW 984 "Unrouted nets after the hold repair"
}

orfs_write_db $::env(RESULTS_DIR)/$hold_output.odb
file copy -force $::env(RESULTS_DIR)/$hold_sdc $::env(RESULTS_DIR)/$hold_output.sdc
