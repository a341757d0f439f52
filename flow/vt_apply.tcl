# Setup repair by threshold-voltage swap on the routed database: the edit
#
# Makes the swaps that flow/vt_swap.tcl listed (5_4_vt_swaps.tsv) on the
# routed, filled database, in a session without the resizer, so that every
# wire stays, and writes 5_4_vt.odb. Fails on a swap to another footprint,
# an instance or master not found, or a net that loses its wire.
#
# A swap to a faster Vt shortens every path through the cell, short ones
# too, so hold is read again afterwards at every corner (SS, TT and FF, in
# func with scan_en free) on the extraction that flow/vt_swap.tcl wrote of
# the same wires (5_4_vt.spef): a swap keeps every wire and pin shape. Where
# an endpoint is below 0 ps, each swapped cell on its shortest path takes
# its old master back, and hold is read again, until no endpoint is below
# 0 ps; the stage stops with an error if one is below 0 ps with no swapped
# cell left on its shortest path. The swaps taken back are listed in
# 5_4_vt_hold_reverts.tsv.

set vt_input [expr {[info exists ::env(VT_INPUT)] ? $::env(VT_INPUT) : "5_4_hold.odb"}]
set vt_output [expr {[info exists ::env(VT_OUTPUT)] ? $::env(VT_OUTPUT) : "5_4_vt"}]
set vt_sdc [expr {[info exists ::env(VT_SDC)] ? $::env(VT_SDC) : "5_4_hold.sdc"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $vt_input $vt_sdc
set block [ord::get_db_block]
set db [ord::get_db]

proc wired_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}
set wired [wired_nets $block]

set swaps [open $::env(RESULTS_DIR)/${vt_output}_swaps.tsv r]
set count 0
while {[gets $swaps line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  lassign [split $line "\t"] name was now
  set inst [$block findInst $name]
  set master [$db findMaster $now]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 975 "Swap '$line': instance or master not found"
  }
  set old [$inst getMaster]
  if {[$old getName] ne $was} {
    utl::error FLW 976 "Swap '$line': $name is [$old getName]"
  }
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    utl::error FLW 977 "Swap '$line': another footprint"
  }
  $inst swapMaster $master
  incr count
}
close $swaps

set now [wired_nets $block]
if {$now != $wired} {
  utl::error FLW 978 "Nets with a wire: $wired before the swaps, $now after"
}
utl::info FLW 979 "Vt swaps made: $count; nets with a wire: $now, as before"

# Hold at every corner on the swapped cells
set ::clock_tree_built 1
source $::env(SF_SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
# scan_en's early bound from the shift constraints, as in flow/hold_eco.tcl
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$vt_output.spef
}
source flow/hold_chains.tcl
set frozen_masters [dict create]
set swaps [open $::env(RESULTS_DIR)/${vt_output}_swaps.tsv r]
while {[gets $swaps line] >= 0} {
  if {![string match "#*" $line] && $line ne ""} {
    lassign [split $line "\t"] name was now
    dict set frozen_masters $name $was
  }
}
close $swaps
set reverts [open $::env(RESULTS_DIR)/${vt_output}_hold_reverts.tsv w]
puts $reverts "# instance\tswapped master\tmaster taken back (flow/vt_apply.tcl)"
set reverted 0
for {set pass 1} {1} {incr pass} {
  set negative [sf_hold_read "Vt swaps, hold pass $pass"]
  if {![llength $negative]} {
    break
  }
  set back 0
  foreach pin $negative {
    set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $frozen_masters $name]} {
        set old [$inst getMaster]
        set master [$db findMaster [dict get $frozen_masters $name]]
        $inst swapMaster $master
        dict unset frozen_masters $name
        puts $reverts "$name\t[$old getName]\t[$master getName]"
        incr back
      }
    }
  }
  if {!$back} {
    foreach pin [lrange $negative 0 19] {
      puts "  [get_full_name $pin]"
    }
    utl::error FLW 974 "Vt swaps: [llength $negative] endpoints below 0 ps with no swapped cell on their shortest path"
  }
  incr reverted $back
  utl::info FLW 968 "Vt swaps, hold pass $pass: $back swaps taken back"
}
close $reverts
utl::info FLW 969 "Vt swaps: $reverted of $count taken back for hold; no endpoint below 0 ps at any corner"
report_worst_slack -max
report_tns

set now [wired_nets $block]
if {$now != $wired} {
  utl::error FLW 967 "Nets with a wire: $wired before the swaps, $now after the hold passes"
}
write_db $::env(RESULTS_DIR)/$vt_output.odb
