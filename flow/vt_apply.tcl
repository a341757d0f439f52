# Setup repair by threshold-voltage swap on the routed database: the edit
#
# Makes the swaps that flow/vt_swap.tcl listed (5_4_vt_swaps.tsv) on the
# routed, filled database, in a session without the resizer, so that every
# wire stays, and writes 5_4_vt.odb. Fails on a swap to another footprint,
# an instance or master not found, or a net that loses its wire.

set vt_input [expr {[info exists ::env(VT_INPUT)] ? $::env(VT_INPUT) : "5_4_hold.odb"}]
set vt_output [expr {[info exists ::env(VT_OUTPUT)] ? $::env(VT_OUTPUT) : "5_4_vt"}]
read_db $::env(RESULTS_DIR)/$vt_input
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
write_db $::env(RESULTS_DIR)/$vt_output.odb
