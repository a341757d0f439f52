# Hold repair on the routed database (stage 5_4_hold)
#
# Reads the routed, filled database (5_3_fillcell.odb) and extracts it. Each
# endpoint whose hold slack at the fast corner is below HOLD_ECO_MARGIN (ps,
# default 5) gets HB1xp67 delay cells, at most HOLD_ECO_MAX_CHAIN of them
# (default 4), ahead of the endpoint or ahead of its short branch where the
# endpoint has no setup slack to give (flow/hold_chains.tcl). Every cell
# that was there keeps its place and master (LOCKED through the
# legalization of the new cells), the nets whose pins changed lose their
# wires, and the detailed router routes those nets alone, keeping every
# other wire. The fill comes back afterwards. Writes 5_4_hold.odb and its
# SDC, which the Vt-swap stage (flow/vt_swap.tcl) takes next.
#
# Reason: the repairs at global routing time hold on the global route's
# parasitics, and the extracted route reads less: R23's routed database
# missed hold at FF by 19.7 ps on 82 endpoints (SO23), SRAM write enables
# and R4-to-R5 words among them, where its global route read -12.0 ps on 7.
#
# The I/O ECO runs this stage on its own route (HOLD_INPUT, HOLD_SDC and
# HOLD_OUTPUT from eco/eco.mk).

set hold_input [expr {[info exists ::env(HOLD_INPUT)] ? $::env(HOLD_INPUT) : "5_3_fillcell.odb"}]
set hold_sdc [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : "5_1_grt.sdc"}]
set hold_output [expr {[info exists ::env(HOLD_OUTPUT)] ? $::env(HOLD_OUTPUT) : "5_4_hold"}]
set hold_margin [expr {[info exists ::env(HOLD_ECO_MARGIN)] ? $::env(HOLD_ECO_MARGIN) : 5}]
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

# Place and master of every cell, and the pins of every routed net, to find
# what the edits changed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set routed [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    dict set routed [$net getName] [net_pins $net]
  }
}

source flow/hold_chains.tcl
unset_dont_use [get_lib_cells HB*]
lassign [sf_hold_chains $hold_margin $hold_max_chain hold_eco] put left
set_dont_use [get_lib_cells HB*]
utl::info FLW 980 "Hold repair on the routed database: $put delay cells, [llength $left] endpoints still negative"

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

# A net whose pins changed loses its wire; the new nets have none.
set destroyed 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $routed $name]} {
    incr unrouted
    continue
  }
  if {[dict get $routed $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr destroyed
  }
}
utl::info FLW 983 "Hold repair: $added cells added, $destroyed wires removed; $unrouted nets without a wire before, the new ones among them"

set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M6 0.15
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${hold_output}_congestion.rpt

# With kept wires the router can stop on a pin of an untouched net that it
# finds without an access point (DRT-1231; run E19 on R14, and the
# sign-off command's notes on ECOs). That net loses its wire too, and the
# router runs again, at most five times.
source flow/detail_route_args.tcl
for {set attempt 1} {1} {incr attempt} {
  set route_log ""
  set route_cmd [list log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/${hold_output}_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/${hold_output}_maze.log -verbose 1 {*}[sf_detail_route_args]]
  if {![catch {tee -variable route_log $route_cmd} message]} {
    break
  }
  # The error's message is its code alone; the pin is in the router's output.
  if {$attempt == 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name]} {
    error $message
  }
  set pin_name [string map {\\ {}} $pin_name]
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
    error $message
  }
  odb::dbWire_destroy [[$iterm getNet] getWire]
  utl::warn FLW 986 "Router stopped at $pin_name (DRT-1231): its net [[$iterm getNet] getName] is routed again"
}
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
