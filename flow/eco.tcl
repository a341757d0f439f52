# Timing ECO on the routed database (stage 5_4_eco).
#
# Reads 5_3_fillcell.odb, times it on extracted parasitics at both corners,
# and mends the hold misses that the repair at global routing and its chains
# left (flow/pre_global_route.tcl): first repair_timing -hold, then chains of
# delay cells put by insert_buffer ahead of each endpoint that is still
# short, where its setup slack allows. Cells that the edits add, resize or
# move lose their nets' wires, which the detailed router then draws again
# around the rest. Slack before and after goes to the log and to
# 5_4_eco.rpt. Writes 5_4_eco.odb, which the final stage reads when the
# flow runs with FLOW_ECO=1 (flow/flow.mk).
#
# Settings (environment): ECO_HOLD_MARGIN, hold margin in ps (default 5);
# ECO_MAX_CHAIN, most delay cells put ahead of one endpoint (default 6);
# ECO_REPAIR, 0 to leave out the resizer's hold repair and use the chains
# alone (default 1);
# ECO_TRY, a stage name (4_cts, say) to try the edits on an unrouted
# database with placement estimates, stopping before the router and writing
# nothing.

set eco_try [expr { [info exists ::env(ECO_TRY)] ? $::env(ECO_TRY) : "" }]
source $::env(SCRIPTS_DIR)/load.tcl
if { $eco_try eq "" } {
  load_design 5_3_fillcell.odb 5_1_grt.sdc
} else {
  load_design $eco_try.odb $eco_try.sdc
}
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
source $::env(SF_SDC_FILE)
set_propagated_clock [all_clocks]
# Shift paths are repaired too, as in the flow's own repair.
unset_case_analysis [get_ports scan_en]

set eco_hold_margin [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5 }]
set eco_max_chain [expr { [info exists ::env(ECO_MAX_CHAIN)] ? $::env(ECO_MAX_CHAIN) : 6 }]
set eco_repair [expr { [info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : 1 }]
source flow/hold_chains.tcl
set eco_report [open $::env(REPORTS_DIR)/5_4_eco.rpt w]

proc eco_puts {text} {
  puts $text
  puts $::eco_report $text
  flush $::eco_report
}

define_process_corner -ext_model_index 0 X

# Extracts the routed nets and reads the result at each corner.
proc eco_extract {tag} {
  if { $::eco_try ne "" } {
    estimate_parasitics -placement
    return
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco_$tag.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Worst slack, total negative slack and failing endpoints, per corner.
proc eco_summary {tag} {
  foreach corner {slow fast} {
    foreach {kind delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -scenes $corner \
        -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      set tns 0.0
      foreach path $paths {
        set tns [expr { $tns + [$path slack] }]
      }
      set wns none
      foreach path [find_timing_paths -path_delay $delay -scenes $corner \
          -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr { [$path slack] * 1e12 }]
        if { $wns eq "none" || $slack < $wns } {
          set wns [format %.1f $slack]
        }
      }
      eco_puts [format "%-7s %-5s %-5s WNS %8s ps  TNS %9.1f ps  failing endpoints %d" \
        $tag $corner $kind $wns [expr { $tns * 1e12 }] [llength $paths]]
    }
  }
}

# Name, origin and master of every instance, to find what the edits changed.
proc eco_snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $state
}

eco_puts "Timing ECO on the routed database; hold margin $eco_hold_margin ps"
eco_extract before
eco_summary before

set before [eco_snapshot]

remove_fillers
global_route -start_incremental
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# 1. The resizer's hold repair, with the same limits as at global routing.
unset_dont_use [get_lib_cells HB*]
if { $eco_repair } {
  log_cmd repair_timing -hold -hold_margin $eco_hold_margin \
    -max_iterations 400 -max_passes 400 -verbose
}

# 2. Delay-cell chains ahead of each endpoint still short of the margin.
lassign [sf_hold_chains $eco_hold_margin $eco_max_chain eco_hold] chained left
set_dont_use [get_lib_cells HB*]
eco_puts "delay cells put by insert_buffer: $chained"
eco_puts "endpoints still failing hold in the estimate: [llength $left]"
foreach pin [lrange $left 0 19] {
  eco_puts "  $pin"
}

detailed_placement
check_placement -verbose
if { $eco_try ne "" } {
  eco_summary try
  close $eco_report
  exit
}

# Nets of every instance that is new, moved or of another master lose their
# wires, so that the router draws them again.
set block [ord::get_db_block]
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if { [dict exists $before $name] && [dict get $before $name] eq $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
eco_puts "nets touched by the edits: [dict size $touched], wires removed: $destroyed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
global_connect

# The router's settings are the flow's (scripts/detail_route.tcl).
source flow/detail_route_args.tcl
set route_args [sf_detail_route_args]
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log -verbose 1 {*}$route_args
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if { ![design_is_routed] } {
  error "Design has unrouted nets after the ECO."
}

eco_extract after
eco_summary after
close $eco_report

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
