# Holds the placed design and the flow's settings to the floorplan and scan
# targets. Run from the repository root:
#   openroad -no_init -exit scripts/check_floorplan.tcl
# CHECK_RESULTS (the flow's results folder), CHECK_PLACED (the placed
# database), CHECK_CONFIG (flow settings) and CHECK_PIN_SIDES (a table of
# port patterns and edges) override the inputs.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set results [setting CHECK_RESULTS build/flow/results/asap7/sf_slice/base]
set config [setting CHECK_CONFIG flow/config.mk]

set passed 0
set failed 0
proc check {condition what} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passed
    puts "pass  $what"
  } else {
    incr ::failed
    puts "FAIL  $what"
  }
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

# Flow settings
set settings {}
set file [open $config]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
proc value {name} {
  if {[dict exists $::settings $name]} {
    return [dict get $::settings $name]
  }
  return ""
}
set layers {M1 M2 M3 M4 M5 M6 M7}
check {[value MAX_ROUTING_LAYER] eq "M7"} "signals route up to M7 (MAX_ROUTING_LAYER [value MAX_ROUTING_LAYER])"
check {[value MIN_ROUTING_LAYER] in $layers} "lowest routing layer [value MIN_ROUTING_LAYER] is within M1 to M7"
check {[value FLOOR_UTILIZATION] == 0.46} "core sized for 46% utilization ([value FLOOR_UTILIZATION])"

# Utilization at the floorplan: cells, taps and macros over the core
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $results/2_floorplan.odb
set block [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
check {abs($utilization - 46.0) <= 4.0} [format "floorplan utilization %.1f%% is within 4 points of 46%%" $utilization]

# Channel blockages: soft at the mouths, partial along the channels (the
# flow drops these before detailed placement), soft over the reserved
# channel tops in the east fifth
proc blockage_counts {block} {
  set top [[$block getCoreArea] yMax]
  set counts {mouth 0 partial 0 reserved 0 hard 0}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getMaxDensity] > 0} {
      dict incr counts partial
    } elseif {![$blockage isSoft]} {
      dict incr counts hard
    } elseif {[$box yMax] == $top} {
      dict incr counts reserved
    } else {
      dict incr counts mouth
    }
  }
  return $counts
}
set floorplan_counts [blockage_counts $block]

# The placed database from here on
read_db [setting CHECK_PLACED $results/3_place.odb]
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set ratio [expr {$core_width / $core_height}]
check {$ratio >= 3.6 && $ratio <= 4.4} [format "outline %.1f x %.1f um is about 4:1 (%.2f)" $core_width $core_height $ratio]

# Macros: one row flush with the north core edge, upright (N) or mirrored
# (FN), none overlapping
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set expected_count [value FLOOR_MACRO_COUNT]
check {[llength $macros] == $expected_count} "[llength $macros] SRAMs found ($expected_count expected)"
set macros [lsort -integer -index 0 $macros]
set orientation_ok 1
set flush_ok 1
set overlap_ok 1
set fixed_ok 1
set previous_right -1
foreach entry $macros {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    set orientation_ok 0
  }
  if {[$box yMax] != [$core yMax] || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
    set flush_ok 0
  }
  if {[$box xMin] < $previous_right} {
    set overlap_ok 0
  }
  set previous_right [$box xMax]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set fixed_ok 0
  }
}
check $orientation_ok "SRAMs are N or FN"
check $flush_ok "SRAMs lie in the core, flush with its north edge"
check $overlap_ok "SRAMs do not overlap"
check $fixed_ok "SRAMs are fixed"

# Pins (west edge for N, east edge for FN) face a channel of 12 um or more
# or the central gap, the widest space; a channel takes the pins of one bank
proc bank_of {inst} {
  regexp {u_bank_(\d+)} [$inst getName] -> bank
  return $bank
}
set edges [list [$core xMin]]
foreach entry $macros {
  set box [[lindex $entry 1] getBBox]
  lappend edges [$box xMin] [$box xMax]
}
lappend edges [$core xMax]
set spaces {}
for {set index 0} {$index <= [llength $macros]} {incr index} {
  lappend spaces [expr {[lindex $edges [expr {2 * $index + 1}]] - [lindex $edges [expr {2 * $index}]]}]
}
set gap_index [lsearch -exact $spaces [tcl::mathfunc::max {*}$spaces]]
set pins_ok 1
set banks_ok 1
for {set index 0} {$index <= [llength $macros]} {incr index} {
  set facing {}
  if {$index > 0 && [[lindex $macros [expr {$index - 1}] 1] getOrient] eq "MY"} {
    lappend facing [bank_of [lindex $macros [expr {$index - 1}] 1]]
  }
  if {$index < [llength $macros] && [[lindex $macros $index 1] getOrient] eq "R0"} {
    lappend facing [bank_of [lindex $macros $index 1]]
  }
  if {[llength $facing] && [lindex $spaces $index] < 12000} {
    set pins_ok 0
  }
  if {$index != $gap_index && [llength [lsort -unique $facing]] > 1} {
    set banks_ok 0
  }
}
check $pins_ok "every SRAM's pins face a channel or the gap"
check $banks_ok "every channel but the central gap takes the pins of one bank"

# Keep-outs: no row within the halo of an SRAM, channel blockages present
set halo [expr {int([value MACRO_ROWS_HALO_X] * 1000) - 1}]
set rows_ok 1
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach entry $macros {
    set box [[lindex $entry 1] getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo
        && [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax]} {
      set rows_ok 0
    }
  }
}
check $rows_ok "no row inside an SRAM or its halo"
set channel_count 0
for {set index 0} {$index < [llength $spaces]} {incr index} {
  if {$index != $gap_index && [lindex $spaces $index] >= 12000} {
    incr channel_count
  }
}
set counts [blockage_counts $block]
check {[dict get $floorplan_counts mouth] >= $channel_count && [dict get $floorplan_counts partial] >= $channel_count
       && [dict get $floorplan_counts reserved] >= 1} "floorplan blockages for $channel_count channels: $floorplan_counts"
check {[dict get $counts mouth] >= $channel_count && [dict get $counts reserved] >= 1} "placed blockages: $counts"

# Pins: each port on the edge that its interface names
set pin_sides {
  lookup_* south middle
  probe_*  north middle
  ring_*   west
  clk      west
  rst_n    west
  scan_*   west
}
if {[setting CHECK_PIN_SIDES ""] ne ""} {
  set file [open $::env(CHECK_PIN_SIDES)]
  set pin_sides [regsub -all -line {#.*$} [read $file] ""]
  close $file
}
set rules {}
foreach line [split $pin_sides \n] {
  if {[llength $line]} {
    lappend rules $line
  }
}
set misplaced {}
set layer_ok 1
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set rule {}
  foreach candidate $rules {
    if {[string match [lindex $candidate 0] $name]} {
      set rule $candidate
      break
    }
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  set centre_offset [expr {abs($x - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
  if {![llength $rule] || $side ne [lindex $rule 1]
      || ([lindex $rule 2] eq "middle" && $centre_offset > 0.15)} {
    lappend misplaced $name
  }
  if {[[$box getTechLayer] getName] ni $layers} {
    set layer_ok 0
  }
}
check {![llength $misplaced]} "ports on their edges ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"
check $layer_ok "signal pins on M1 to M7"

# Scan: 16 chains, each from scan_in[i] through SI and QN to scan_out[i],
# each inside one clock domain, every SE on scan_en
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc loads_through_repeaters {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[repeater [$iterm getInst]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads $bterm
    }
  }
  return $loads
}

set chain_rows {}
set file [open $results/scan_chains.tsv]
foreach line [split [read $file] \n] {
  if {[regexp {^(\d+)\t(\d+)\t(\S+)\t(\S+)$} $line -> chain position name clock]} {
    dict lappend chain_rows $chain [list $name $clock]
  }
}
close $file
check {[dict size $chain_rows] == 16} "16 chains in scan_chains.tsv ([dict size $chain_rows])"

set traced_ok 1
set domain_ok 1
set listed 0
dict for {chain rows} $chain_rows {
  incr listed [llength $rows]
  if {[llength [lsort -unique [lmap row $rows {lindex $row 1}]]] != 1} {
    set domain_ok 0
  }
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set count 0
  set reached_out 0
  while {$count <= [llength $rows]} {
    set next ""
    foreach load [loads_through_repeaters $net] {
      if {[string match *dbBTerm $load] && [$load getName] eq "scan_out\[$chain\]"} {
        set reached_out 1
      } elseif {[string match *dbITerm $load] && [[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      }
    }
    if {$next eq "" || $reached_out} {
      break
    }
    if {[$next getName] ne [lindex $rows $count 0]} {
      break
    }
    incr count
    set net [[$next findITerm QN] getNet]
  }
  if {!$reached_out || $count != [llength $rows]} {
    set traced_ok 0
    puts "      chain $chain traced $count of [llength $rows] flops"
  }
}
check {[lindex [dict get $chain_rows 0] 0 1] eq "ring_clk"} "chain 0 holds the ring_clk registers"
check $domain_ok "each chain stays in one clock domain"
check $traced_ok "every chain traces from scan_in through its listed flops to scan_out"

set scan_flops 0
set enable_ok 1
set scan_enable [[$block findBTerm scan_en] getNet]
set enabled {}
foreach load [loads_through_repeaters $scan_enable] {
  dict set enabled $load 1
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
  set pin [$inst findITerm SE]
  if {$pin ne "NULL" && ![dict exists $enabled $pin]} {
    set enable_ok 0
  }
}
check {$scan_flops == $listed} "every scan flop is in a chain ($listed of $scan_flops)"
check $enable_ok "every SE pin is on scan_en"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
