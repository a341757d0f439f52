# Timing repair against the clock as routed, at one of two stages.
#
# With ECO_STAGE=grt (stage 5_1_grt_repair) it reads the global route,
# 5_1_grt_route.odb, and times it on global-route parasitics. With
# ECO_STAGE=route (stage 5_4_eco) it reads the routed database,
# 5_3_fillcell.odb, and times it on extracted parasitics. It repairs slew,
# capacitance and fanout, then setup, then hold, and mends what hold repair
# leaves with chains of delay cells put by insert_buffer ahead of each
# endpoint that is still short, where its setup slack allows. The repairs
# read the clock arrivals of the route as ideal latencies and estimate data
# nets from placement. The design is then routed again: globally at the
# first stage, which writes 5_1_grt_repair.odb for flow/grt_timing.tcl, and
# globally and in detail at the second, which writes 5_4_eco.odb for the
# final stage when the flow runs with FLOW_ECO=1 (flow/flow.mk). Slack
# before the repairs, and as the repairs estimate it, goes to the log and to
# the stage's report.
#
# Settings (environment): ECO_HOLD_MARGIN, hold margin in ps (default 5);
# ECO_MAX_CHAIN, most delay cells put ahead of one endpoint (default 6);
# ECO_REPAIR, 0 to leave out the resizer's hold repair and use the chains
# alone (default 1); ECO_SETUP_PASSES, the most passes of setup repair, 0
# to leave it out (default 10); ECO_CLOCK_MARGIN, in ps, added to both
# repairs' margins for the clock's on-chip variation that the annotated
# arrivals leave out (default 15).

set eco_stage [expr { [info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "route" }]
source $::env(SCRIPTS_DIR)/load.tcl
if { $eco_stage eq "grt" } {
  load_design 5_1_grt_route.odb 5_1_grt.sdc
  set eco_name 5_1_grt_repair
} elseif { $eco_stage eq "route" } {
  load_design 5_3_fillcell.odb 5_1_grt.sdc
  set eco_name 5_4_eco
} else {
  error "ECO_STAGE is '$eco_stage', not grt or route"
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
set eco_setup_passes [expr { [info exists ::env(ECO_SETUP_PASSES)] ? $::env(ECO_SETUP_PASSES) : 10 }]
set eco_clock_margin [expr { [info exists ::env(ECO_CLOCK_MARGIN)] ? $::env(ECO_CLOCK_MARGIN) : 15 }]
source flow/hold_chains.tcl
set eco_report [open $::env(REPORTS_DIR)/$eco_name.rpt w]

proc eco_puts {text} {
  puts $text
  puts $::eco_report $text
  flush $::eco_report
}

define_process_corner -ext_model_index 0 X

# Parasitics of the route: the global route's estimate, or the routed nets
# extracted and read at each corner
proc eco_extract {tag} {
  if { $::eco_stage eq "grt" } {
    estimate_parasitics -global_routing
    return
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco_$tag.spef
  write_spef $spef
  eco_read_spef $spef
}

proc eco_read_spef {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Clock arrival at every clock sink (registers, clock gates, SRAMs) from the
# extracted tree: the late arrival at SS and the early one at FF, in ps.
proc eco_clock_arrivals {} {
  set arrivals {}
  set sinks [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend sinks [get_pins "[$inst getName]/CLK"]
    }
  }
  foreach pin $sinks {
    set late ""
    set early ""
    foreach {kind scene} {max slow min fast} {
      set paths [[lindex [$pin vertices] 0] path_iterator rise $kind]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp "^\\S+ $scene \\^$kind (\\S+) \\^ \\(clock prop\\)" [$path tag] -> clock]} {
          continue
        }
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
        if {$kind eq "max" && ($late eq "" || $time > $late)} {
          set late $time
        }
        if {$kind eq "min" && ($early eq "" || $time < $early)} {
          set early $time
        }
      }
      $paths finish
    }
    if {$late ne "" && $early ne ""} {
      lappend arrivals [list $pin $late $early]
    }
  }
  return $arrivals
}

# Port paths are left out of the repairs: their budgets count from a
# register's propagated arrival (-reference_pin), which reads 0 ps with
# ideal clocks, so every input register showed up to 490 ps of false hold
# misses (try E17). The ports' own registers sit beside their pins.
proc eco_port_paths {state} {
  if {$state eq "off"} {
    set_false_path -from [all_inputs]
    set_false_path -to [all_outputs]
  } else {
    unset_path_exceptions -from [all_inputs]
    unset_path_exceptions -to [all_outputs]
  }
}

# Each sink's arrival as its ideal clock latency, the late one for setup
# repair and the early one for hold repair. The repairs estimate the nets
# they change from placement, and with propagated clocks they would read
# the tree from placement too, which put single registers up to 198 ps
# early against R12's extraction. A latency is one value at every corner:
# the hold repair here reads FF's early arrivals at SS and TT too, so it
# cannot see the hold that a slower clock at SS takes from the SRAM read
# paths. The second repair at global routing (flow/grt_timing.tcl) times
# every corner with its own arrivals through the routed tree, and the hold
# stage after the router (flow/hold_eco.tcl) on extracted wires.
proc eco_clock_latency {arrivals which} {
  set index [expr {$which eq "late" ? 1 : 2}]
  unset_propagated_clock [all_clocks]
  foreach arrival $arrivals {
    set_clock_latency [format %.1f [lindex $arrival $index]] [lindex $arrival 0]
  }
}

# Worst slack, total negative slack and failing endpoints, per corner.
proc eco_summary {tag} {
  foreach corner $::env(CORNERS) {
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

eco_puts "Timing repair at stage $eco_name; hold margin $eco_hold_margin ps"
eco_extract before
eco_summary before
set clock_arrivals [eco_clock_arrivals]
eco_puts "clock arrivals annotated at [llength $clock_arrivals] sinks"

set before [eco_snapshot]

remove_fillers
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# The repairs run without the incremental global route: with it, setup
# repair on R12's routed database stopped with GRT-0703 (try E14), and each
# move waited for the route (about 15 s a move, try E12). The global router
# still follows every edit once it has routed, and without a route of its
# own it crashed on the first cell swap (try E15). So it routes once here,
# and again after the edits.
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -placement
eco_clock_latency $clock_arrivals late
eco_port_paths off

# 1. Slew, capacitance and fanout. The clock nets are left alone. The
# placement estimate reads routed slews low: on R12 it found no violation
# where the extraction had 171 pins over the limit at SS (try E16), so the
# repair aims at three quarters of each limit.
log_cmd repair_design -slew_margin 25 -cap_margin 25 -verbose

# 2. Setup, bounded in passes, by sizing, Vt and pin swaps alone. With the
# global routes in the session, buffering stopped with RSZ-0074 (no tree
# from the global routes for a changed net, try E16).
if { $eco_setup_passes > 0 } {
  log_cmd repair_timing -setup -setup_margin $eco_clock_margin -repair_tns 100 -skip_last_gasp \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning -max_passes $eco_setup_passes -verbose
}

# 3. The resizer's hold repair, with the same limits as at global routing.
eco_clock_latency $clock_arrivals early
set hold_margin [expr { $eco_hold_margin + $eco_clock_margin }]
unset_dont_use [get_lib_cells HB*]
if { $eco_repair } {
  log_cmd repair_timing -hold -hold_margin $hold_margin \
    -max_iterations 400 -max_passes 400 -verbose
}

# 4. Delay-cell chains ahead of each endpoint still short of the margin.
lassign [sf_hold_chains $hold_margin $eco_max_chain eco_hold] chained left
set_dont_use [get_lib_cells HB*]
eco_puts "delay cells put by insert_buffer: $chained"
eco_puts "endpoints still failing hold in the estimate: [llength $left]"
foreach pin [lrange $left 0 19] {
  eco_puts "  $pin"
}

detailed_placement
check_placement -verbose

# Instances that the edits added, moved or changed
set block [ord::get_db_block]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if { ![dict exists $before $name] || [dict get $before $name] ne $now } {
    incr changed
  }
}
eco_puts "instances added, moved or changed: $changed"

# Every signal net is routed again. A route that kept the untouched nets'
# wires and gave the router only the touched ones (5,110 nets) ended its
# first pass with 3,785,525 violations after 51 minutes (try E14), where
# the whole design's first pass leaves about 24,500.
set destroyed 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
eco_puts "wires removed: $destroyed"

eco_summary repaired
eco_port_paths on
unset_clock_latency [lmap arrival $clock_arrivals {lindex $arrival 0}]
set_propagated_clock [all_clocks]

# The layer adjustments are the flow's (flow/pre_global_route.tcl).
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M6 0.15
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/${eco_name}_congestion.rpt
global_connect

# Slack after the repairs is read in a session of its own (the flow's later
# reports, or signoff). In this one, where latencies were set on the sink
# pins and taken off again, hold read up to 480 ps worse than a new session
# on the same database (R17).
close $eco_report

# At global routing, the stock stage's antenna repair follows, and the
# second repair (flow/grt_timing.tcl) takes the database from here.
if { $eco_stage eq "grt" } {
  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt_repair.odb
  exit
}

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

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
# The constraints are the input's, without the repairs' exceptions
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_4_eco.sdc
