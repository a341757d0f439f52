# I/O ECO on the frozen revision's routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
source eco/port_paths.tcl

# Frozen database and its parasitics
set frozen_odb [expr {[info exists ::env(ECO_FROZEN_ODB)] ? $::env(ECO_FROZEN_ODB) : "build/flow/results/asap7/sf_slice/base/6_final.odb"}]
log_cmd read_db $frozen_odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner [file rootname $frozen_odb].spef
}

set ::clock_tree_built 1
source eco/sf_slice_eco.func.sdc
set_propagated_clock [all_clocks]
port_paths_report "frozen database, extracted"

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
port_paths_report "frozen database, global-routing estimates"

# Probe pins
# The row keeps the frozen bus order and is centred over the westmost
# channel top that the floorplan left free in the east fifth.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set east_fifth [expr {0.8 * $die_width}]
set core_top [[$block getCoreArea] yMax]
set channel_tops {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [$box yMax] == $core_top && [ord::dbu_to_microns [$box xMin]] > $east_fifth} {
    lappend channel_tops [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}
if {![llength $channel_tops]} {
  utl::error FLW 950 "No free channel top in the east fifth"
}
lassign [lindex [lsort -real -index 0 $channel_tops] 0] channel_west channel_east
set center [expr {($channel_west + $channel_east) / 2}]

set probe_pins {}
foreach pattern {probe_req_valid probe_req_data* probe_req_credit probe_rsp_valid probe_rsp_data*} {
  set matched {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend matched [$bterm getName]
    }
  }
  lappend probe_pins {*}[lsort -dictionary $matched]
}

set pitch 0.576
set start [expr {$center - ([llength $probe_pins] - 1) * $pitch / 2.0}]
set index 0
foreach name $probe_pins {
  set position [expr {$start + $index * $pitch}]
  set position [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name $name -layer M5 -location [list $position [expr {$die_height - 0.096}]] \
    -pin_size {0.024 0.192} -force_to_die_boundary
  incr index
}

set order_file $::env(RESULTS_DIR)/probe_pin_order.tsv
set order [open $order_file w]
puts $order "# order\tport\tdirection\tx_um\ty_um\tlayer"
puts "Probe pin order, west to east"
set index 0
foreach name $probe_pins {
  set bterm [$block findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[ord::dbu_to_microns [$box xMin]] <= $east_fifth || [$box yMax] != [$die yMax]} {
    utl::error FLW 951 "Pin $name at $x $y is outside the east fifth of the north edge"
  }
  set line [format "%d\t%s\t%s\t%.3f\t%.3f\tM5" $index $name [string tolower [$bterm getIoType]] $x $y]
  puts $order $line
  puts $line
  incr index
}
close $order

# Repair scope
# Only the probe nets and the cells and nets of the lookup and probe port
# paths may change. The port registers are in the scope, since the resizer
# will not put a buffer ahead of a pin of a dont_touch cell, but every
# register and clock gate master is barred, so that no sink of the frozen
# clock tree is resized.
set editable_cells {}
set editable_nets {}
foreach {interface direction patterns} $port_groups {
  foreach port [get_ports $patterns] {
    set bterm [$block findBTerm [get_full_name $port]]
    set cone [port_cone [$bterm getNet] $direction 3]
    lappend editable_cells {*}[dict get $cone cells] {*}[dict get $cone registers]
    lappend editable_nets {*}[dict get $cone nets]
  }
}
set editable_cells [lsort -unique $editable_cells]

# A net that also reaches a cell outside the scope stays as it is. The
# resizer stops with RSZ-3006 when it buffers a net with a dont_touch load
# (R22's lookup inputs fan out to hold cells beyond the cone's depth), and
# taking such a cell into the scope lets it rebuffer the frozen nets on the
# cell's other pins (ODB-0372).
set scope_cells [dict create]
foreach inst $editable_cells {
  dict set scope_cells [$inst getName] 1
}
set kept_nets 0
set scope_nets {}
foreach net [lsort -unique $editable_nets] {
  set outside 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && ![dict exists $scope_cells [$inst getName]]} {
      set outside 1
    }
  }
  if {$outside} {
    incr kept_nets
  } else {
    lappend scope_nets $net
  }
}
set editable_nets $scope_nets
utl::info FLW 960 "Nets kept out of the scope, with a load outside it: $kept_nets"
utl::info FLW 952 "Repair scope: [llength $editable_cells] cells, [llength $editable_nets] nets"

# The repair runs in two rounds: on placement estimates, and again on
# global-routing estimates, which read the long trips to the east fifth
# longer (a try on R20 with one round, stopped after global routing: probe
# outputs +107.6 ps on placement estimates after the repair, +23.9 ps after
# global routing; with the second round, E23 on R20, probe inputs -2.3 ps
# after round 1 and +24.2 ps after round 2 on global-routing estimates). Each round's margin covers what the extracted
# wires add to the estimate: in E21 the probe inputs read +3.6 ps at
# global routing and -42.8 ps on extracted wires after the route.
set repair_margin 60
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells {*DFF* SDF* DHL* DLL* ICG*}]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Cells whose larger size did not fit at their frozen place, barred from
# sizing in the rounds after
set barred {}

# The dont_touch flags are set in the database, where the resizer reads
# them, and the frozen ones come back after the repair.
proc eco_repair {round repair_design} {
  global block before editable_cells editable_nets barred repair_margin
  set frozen_dont_touch {}
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[$object isDoNotTouch]} {
      lappend frozen_dont_touch $object
    }
    $object setDoNotTouch 1
  }
  foreach object [concat $editable_cells $editable_nets] {
    $object setDoNotTouch 0
  }
  # What an earlier round added stays in the scope, with its nets.
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          $net setDoNotTouch 0
        }
      }
    }
  }
  foreach inst $barred {
    $inst setDoNotTouch 1
  }
  if {$repair_design} {
    log_cmd repair_design -max_wire_length 100 -verbose
  }
  log_cmd repair_timing -setup -setup_margin $repair_margin -skip_gate_cloning -skip_buffer_removal -verbose
  port_paths_report "after repair round $round"
  foreach object [concat [$block getInsts] [$block getNets]] {
    $object setDoNotTouch 0
  }
  foreach object $frozen_dont_touch {
    $object setDoNotTouch 1
  }
}

# Legalization of new and resized cells
# Every other frozen cell is LOCKED while the placer runs, and PLACED again
# afterwards. A frozen cell keeps its place: a resized cell that the placer
# moved, because its new size did not fit where it stood (input625 by
# 1.13 um in E21), takes its frozen size and place back and is barred from
# sizing, and the placer runs again with it locked too, so that only added
# cells move.
proc eco_legalize {round} {
  global block before barred
  set locked {}
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
      continue
    }
    if {[lindex [dict get $before $name] 2] ne [[$inst getMaster] getName]} {
      incr resized
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  utl::info FLW 953 "Round $round: $added cells added and $resized resized since the frozen database"
  log_cmd detailed_placement

  # The placer runs again after each revert, with the reverted cells
  # locked, until no frozen cell has moved: on R23 (run E28) the second run
  # moved a resized cell that the first had left in place (input610 by
  # 0.162 um), and SO23eco's frozen placement failed on it.
  for {set pass 1} {1} {incr pass} {
    set reverted 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name]} {
        continue
      }
      lassign [dict get $before $name] location orient master
      if {[$inst getLocation] eq $location && [$inst getOrient] eq $orient} {
        continue
      }
      if {[lsearch -exact $locked $inst] >= 0} {
        utl::error FLW 958 "Locked frozen cell $name moved"
      }
      set dx [ord::dbu_to_microns [expr {[lindex [$inst getLocation] 0] - [lindex $location 0]}]]
      set dy [ord::dbu_to_microns [expr {[lindex [$inst getLocation] 1] - [lindex $location 1]}]]
      utl::info FLW 959 [format "Round %d: resized cell %s (%s) moved by %.3f um, %.3f um: back to %s at its frozen place" \
        $round $name [[$inst getMaster] getName] $dx $dy $master]
      replace_cell $name $master
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      lappend barred $inst
      incr reverted
    }
    if {!$reverted} {
      break
    }
    if {$pass == 5} {
      utl::error FLW 961 "Round $round: frozen cells still move after five legalizations"
    }
    log_cmd detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Round 1, on placement estimates: the moved pins' nets have no extracted
# wires any more. The slack is read again after global routing, and on
# extracted wires after the final stage (eco_ports).
estimate_parasitics -placement
port_paths_report "pins moved, placement estimates"
eco_repair 1 1
eco_legalize 1

# Round 2, on global-routing estimates
global_route -end_incremental
estimate_parasitics -global_routing
port_paths_report "after round 1, global-routing estimates"
global_route -start_incremental
eco_repair 2 0
eco_legalize 2

# Changed cells and their nets
set changed 0
set moved 0
set touched [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in $probe_pins} {
    dict set touched [[$bterm getNet] getName] [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[dict exists $before $name]} {
    set was [dict get $before $name]
    if {$was eq $now} {
      continue
    }
    if {[lrange $was 0 1] ne [lrange $now 0 1]} {
      incr moved
    }
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
set frozen_count [dict size $before]
utl::info FLW 954 [format "Cells added or changed: %d (%d of them moved) of %d frozen cells besides fill, %.2f%%" \
  $changed $moved $frozen_count [expr {100.0 * $changed / $frozen_count}]]
if {$moved} {
  utl::error FLW 962 "$moved frozen cells moved; the specification allows none"
}

set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 955 "Nets rerouted: [dict size $touched], wires removed: $destroyed"

# Routing
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_io_congestion.rpt
global_connect
estimate_parasitics -global_routing
port_paths_report "after global routing, global-routing estimates"

# The edits are kept apart from the router's result, which on this
# floorplan may be stopped for time or memory.
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_io_grt.odb

# Every signal net is routed again, as in the timing ECO (flow/eco.tcl).
# With the frozen wires kept, the router stopped in its first pass on R14
# with DRT-1231 at a frozen flop's scan enable pin (run E19), and on R12 a
# route that kept the untouched wires ended its first pass with 3,785,525
# violations (try E14). Cells, places and the clock tree stay as they are.
# The clock tree's nets keep their frozen wires: routed again with the
# other nets, the ECO of run E21 took the worst clock-pin slew at TT from
# 162.8 ps (SO20) to 329.4 ps (SO20eco) on the same clock cells.
set destroyed 0
set kept_clock 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    incr kept_clock
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 957 "Wires removed before the full route: $destroyed (clock nets kept: $kept_clock)"

# The layer adjustments are the flow's (flow/pre_global_route.tcl).
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M6 0.15
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_io_congestion_full.rpt
global_connect

# The router's settings are the flow's (scripts/detail_route.tcl), and
# DETAILED_ROUTE_END_ITERATION bounds its passes as in the frozen flow.
source flow/detail_route_args.tcl
set route_args [sf_detail_route_args]
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_io_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/6_0_eco_io_maze.log -verbose 1 {*}$route_args

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_io_antennas.log
if {![design_is_routed]} {
  utl::error FLW 956 "Unrouted nets after the ECO"
}

# The setup repair by Vt swap reads this route (eco/eco.mk).
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_io.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco_io.sdc
