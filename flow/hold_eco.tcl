# Hold repair on the routed database (stage 5_4_hold)
#
# Reads the routed, filled database (5_3_fillcell.odb), extracts it and reads
# hold at SS, TT and FF, in func with scan_en free and timed as the shift
# constraints time it, so shift paths count too. Each endpoint whose hold
# slack at any of those corners is below HOLD_ECO_MARGIN (ps, default 10) gets
# HB1xp67 delay cells, at most HOLD_ECO_MAX_CHAIN of them (default 4), ahead
# of the endpoint or ahead of its short branch where the endpoint has no setup
# slack to give (flow/hold_chains.tcl). Every cell that was there keeps its
# place and master (LOCKED through the legalization of the new cells). The
# global router then routes the new and changed nets among the others' routes,
# every wire is removed, and the detailed router routes every net again along
# the global routes, the clock nets too: the other nets keep the global routes
# that they were first routed along, so that their new wires follow the old
# ones. The stage then extracts the new route and reads hold at every corner
# again. While an endpoint is below 0 ps at any corner, it repairs and routes
# again, up to HOLD_ECO_ROUNDS rounds (default 3), and stops with an error if
# one is still negative after the last. Where no endpoint is below the margin,
# the input is copied unchanged. Writes 5_4_hold.odb and its SDC, which the
# Vt-swap stage (flow/vt_swap.tcl) takes next.
#
# Reason: the repairs at global routing time hold on the global route's
# parasitics, and the extracted route reads less. Routing every net again
# moves hold as well: a new global route of every net, done on a copy of
# R23 and on R25's frozen revision, left endpoints at FF 15 to 34 ps below 0
# after a repair to 10 ps, and moved the R3 clock by 27.7 ps at SS.
#
# Keeping wires does not work here. Routing only the changed nets among
# kept wires left 3,785,525 violations after the router's first pass on R12
# (try E14), stopped with DRT-1231 on a kept scan enable on R14 (E19), and
# had 1,504,470 violations at 30% of the first pass on a copy of R23 (probe
# H1, try 4). Keeping the clock nets' wires alone ended the first pass on
# that copy with DRT-0206: 336 clock nets had pins that their kept wires no
# longer reached (H1, try 5).
#
# The I/O ECO runs this stage on its own route (HOLD_INPUT, HOLD_SDC and
# HOLD_OUTPUT from eco/eco.mk).

set hold_input [expr {[info exists ::env(HOLD_INPUT)] ? $::env(HOLD_INPUT) : "5_3_fillcell.odb"}]
set hold_sdc [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : "5_1_grt.sdc"}]
set hold_output [expr {[info exists ::env(HOLD_OUTPUT)] ? $::env(HOLD_OUTPUT) : "5_4_hold"}]
set hold_margin [expr {[info exists ::env(HOLD_ECO_MARGIN)] ? $::env(HOLD_ECO_MARGIN) : 10}]
set hold_max_chain [expr {[info exists ::env(HOLD_ECO_MAX_CHAIN)] ? $::env(HOLD_ECO_MAX_CHAIN) : 4}]
set hold_rounds [expr {[info exists ::env(HOLD_ECO_ROUNDS)] ? $::env(HOLD_ECO_ROUNDS) : 3}]

source $::env(SCRIPTS_DIR)/load.tcl
load_design $hold_input $hold_sdc
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
source $::env(SF_SDC_FILE)
set_propagated_clock [all_clocks]
# Shift paths are repaired too, as in the flow's other repairs.
unset_case_analysis [get_ports scan_en]
# The func constraints hold scan_en at 0 and give it no delay, so its paths
# to the scan flops' and clock gates' enables would go untimed here. The
# shift constraints (flow/sf_slice.shift.sdc) time it as an input clocked
# at clk's mean register arrival, at least 0 ps after it; that early bound
# is given here, so that hold repair sees those paths as sign-off's shift
# mode does. The late bound, half the 10 ns shift clock, does not apply at
# the func period and is left out.
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]

source flow/extract_routed.tcl
source flow/hold_chains.tcl
source flow/detail_route_args.tcl

set block [ord::get_db_block]
sf_extract_routed $hold_output
set negative [sf_hold_read "Hold stage, input route"]

# Place and master of every cell of the input, to find what the edits
# changed
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
}

set total 0
for {set round 1} {1} {incr round} {
  # The fill goes, and comes back after the route. The resizer's database
  # callbacks reach the global router, which needs its incremental state on
  # a routed database (flow/vt_swap.tcl).
  remove_fillers
  global_route -start_incremental
  set present [dict create]
  foreach inst [$block getInsts] {
    dict set present [$inst getName] 1
  }

  unset_dont_use [get_lib_cells HB*]
  lassign [sf_hold_chains $hold_margin $hold_max_chain hold_eco_r$round] put left
  set_dont_use [get_lib_cells HB*]
  incr total $put
  utl::info FLW 980 "Hold repair round $round: $put delay cells, [llength $left] endpoints still negative in the estimate"
  if {$put == 0} {
    global_route -end_incremental
    if {[llength $negative]} {
      utl::error FLW 986 "Hold repair round $round: [llength $negative] endpoints below 0 ps and no delay cell could be put"
    }
    if {$round == 1} {
      file copy -force $::env(RESULTS_DIR)/$hold_input $::env(RESULTS_DIR)/$hold_output.odb
      file copy -force $::env(RESULTS_DIR)/$hold_sdc $::env(RESULTS_DIR)/$hold_output.sdc
      utl::info FLW 987 "No endpoint below $hold_margin ps: $hold_output.odb is $hold_input unchanged"
      exit
    }
    # Nothing below the margin after this round's route either
    filler_placement $::env(FILL_CELLS)
    global_connect
    break
  }

  # Only the new cells move: the others are locked through the
  # legalization.
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $present [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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

  # The global router routes the new and changed nets among the global
  # routes of the others, which it keeps.
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${hold_output}_r${round}_congestion.rpt
  global_connect

  # Every wire goes, and the detailed router routes every net again along
  # those global routes.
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
  utl::info FLW 983 "Hold repair round $round: $added cells added in all; wires removed before the route: $destroyed"

  # The router's settings are the flow's (scripts/detail_route.tcl).
  set drc_report $::env(REPORTS_DIR)/${hold_output}_r${round}_drc.rpt
  log_cmd detailed_route -output_drc $drc_report \
    -output_maze $::env(RESULTS_DIR)/${hold_output}_maze.log -verbose 1 {*}[sf_detail_route_args]
  set drc_file [open $drc_report r]
  set drc [string trim [read $drc_file]]
  close $drc_file
  if {$drc ne ""} {
    utl::error FLW 985 "The router left violations: $drc_report"
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  if {![design_is_routed]} {
    utl::error FLW 984 "Unrouted nets after the hold repair"
  }

  # Hold is read again on the new route, at every corner.
  sf_extract_routed ${hold_output}_r$round
  set negative [sf_hold_read "Hold stage, after round $round's route"]
  if {![llength $negative]} {
    break
  }
  if {$round >= $hold_rounds} {
    foreach pin [lrange $negative 0 19] {
      puts "  [get_full_name $pin]"
    }
    utl::error FLW 988 "Hold stage: [llength $negative] endpoints below 0 ps after $round rounds"
  }
}
utl::info FLW 989 "Hold stage: $total delay cells in $round rounds; no endpoint below 0 ps at any corner"

check_antennas -report_file $::env(REPORTS_DIR)/${hold_output}_antennas.log
orfs_write_db $::env(RESULTS_DIR)/$hold_output.odb
file copy -force $::env(RESULTS_DIR)/$hold_sdc $::env(RESULTS_DIR)/$hold_output.sdc
