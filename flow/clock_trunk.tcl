# Clock trunk, gated nets and leaf balance

# The central gap: the widest space between neighbouring SRAMs in the row,
# with the row's bottom edge
proc sf_sram_gap {} {
  set spans {}
  set bottom ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
    if {$bottom eq "" || [$box yMin] < $bottom} {
      set bottom [$box yMin]
    }
  }
  set gap {0 0}
  set spans [lsort -integer -index 0 $spans]
  foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
    if {[lindex $right 0] - [lindex $left 1] > [lindex $gap 1] - [lindex $gap 0]} {
      set gap [list [lindex $left 1] [lindex $right 0]]
    }
  }
  return [list {*}$gap $bottom]
}

# Buffers at most a pitch apart from beside the pin along the top of the
# south band, then into the gap up to the middle of the clock's sinks. Every
# sink of the port's net moves to the last buffer's net, whose name is
# returned.
proc sf_clock_trunk {port master pitch rule} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  set root [$bterm getNet]
  set pin [$bterm getBBox]
  set sinks {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
  }

  # Path: beside the pin, along the band, up into the gap
  lassign [sf_sram_gap] gap_left gap_right bottom
  set core [$block getCoreArea]
  set band [expr {$bottom - 3 * $dbu}]
  set start_x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - $dbu)}]
  set end_x [expr {min(max($sum_x / [llength $sinks], $gap_left + 10 * $dbu), $gap_right - 10 * $dbu)}]
  set end_y [expr {$sum_y / [llength $sinks]}]
  set along [expr {abs($end_x - $start_x)}]
  set length [expr {$along + abs($end_y - $band)}]
  set count [expr {int(ceil($length / double($pitch * $dbu))) + 1}]

  set cell [[ord::get_db] findMaster $master]
  set net $root
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $cell "clk_trunk_$index"]
    set next [odb::dbNet_create $block "clk_trunk_net_$index"]
    $next setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $next
    set distance [expr {$length * $index / double($count - 1)}]
    if {$distance <= $along} {
      set x [expr {$start_x + ($end_x > $start_x ? 1 : -1) * $distance}]
      set y $band
    } else {
      set x $end_x
      set y [expr {$band + ($end_y > $band ? 1 : -1) * ($distance - $along)}]
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    assign_ndr -ndr $rule -net [$next getName]
    set net $next
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  utl::info FLW 937 [format "clock trunk: %d %s from %s over %.0f um, %d sinks at its end" \
    $count $master $port [expr {$length / double($dbu)}] [llength $sinks]]
  return [$net getName]
}

# Nets behind clock gates, which the tree builder buffers only when listed
proc sf_gated_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm GCLK] getNet]
      if {$net ne "NULL"} {
        lappend nets [$net getName]
      }
    }
  }
  return $nets
}

# Wide and slow clock nets
# The tree builder can leave a net of its tree with sinks far apart or
# heavily loaded: a leaf of clock gates 119 um wide, a register leaf 123 um
# wide, and third-level nets of the gate tree with ten or more buffers over
# 60 um (R22's routed tree, where those nets carried the latest clock pins,
# with slews up to 383 ps at TT). Every clock net below the trunk whose
# sinks span more than span um in x or y, or whose estimated slew at a sink
# is over slew ps, has its sinks cut into groups no wider than part um, and
# each group gets its own buffer at its centre, so that the net's driver
# sees a few short branches. A slow net whose sinks all fit in one group
# is left as it is. The SRAM branches are built later and are left out, and
# so are the trunk and nets of two sinks, which are the builder's own
# branches. It returns the nets split and the buffers put.
proc sf_split_groups {sinks part} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || max($width, $height) <= $part} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sf_split_groups [lrange $sorted 0 [expr {$half - 1}]] $part] \
    [sf_split_groups [lrange $sorted $half end] $part]]
}

proc sf_clock_split {span slew part master} {
  set block [ord::get_db_block]
  set span_dbu [expr {round($span * [$block getDbUnitsPerMicron])}]
  set part_dbu [expr {round($part * [$block getDbUnitsPerMicron])}]
  set wide {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ne "CLOCK" || [string match clk_trunk* $name] || [string match sram_* $name]} {
      continue
    }
    if {[$net getFirstOutput] eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {[llength $sinks] < 3} {
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    if {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) > $span_dbu} {
      lappend wide [list $name $sinks]
      continue
    }
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      if {[get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max] > $slew} {
        lappend wide [list $name $sinks]
        break
      }
    }
  }
  set put 0
  set split 0
  foreach entry $wide {
    lassign $entry name sinks
    set groups [sf_split_groups $sinks $part_dbu]
    if {[llength $groups] < 2} {
      continue
    }
    incr split
    foreach group $groups {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign $sink iterm x y
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      incr put
      set buffer [insert_buffer -load_pins $pins -buffer_cell $master \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clk_split_$put -net_name clk_split_net_$put]
      [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
    }
    utl::info FLW 946 "clock net $name: [llength $sinks] sinks in [llength $groups] groups"
  }
  return [list $split $put]
}

# Latest arrival of clk's rising edge at each register clock pin, by the
# net that drives it, in ps
proc sf_leaf_arrivals {} {
  report_worst_slack -max
  set leaves [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set time [sf_clock_arrival $pin]
    set net [[$inst findITerm [get_property [$pin port] name]] getNet]
    if {$time ne "" && $net ne "NULL"} {
      dict lappend leaves [$net getName] $time
    }
  }
  return $leaves
}

# Delay buffers ahead of the drivers of early leaf nets, so that every
# register comes within the skew of the latest one. A leaf is delayed by
# whole buffers while its own latest register stays no later than the
# latest of all. It returns the number of buffers put.
proc sf_leaf_balance {skew master rounds} {
  set block [ord::get_db_block]
  set put 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set leaves [sf_leaf_arrivals]
    set latest [tcl::mathfunc::max {*}[concat {*}[dict values $leaves]]]
    set goal [expr {$latest - $skew}]
    set step [expr {$round == 0 ? 20.0 : $measured}]
    set changes {}
    dict for {name times} $leaves {
      set early [tcl::mathfunc::min {*}$times]
      set late [tcl::mathfunc::max {*}$times]
      if {$early >= $goal} {
        continue
      }
      set count [expr {min(int(ceil(($goal - $early) / $step)), int(($latest - $late) / $step))}]
      if {$count > 0} {
        lappend changes [list $name $count $early]
      }
    }
    utl::info FLW 938 [format "leaf balance round %d: latest %.1f ps, %d leaf nets before %.1f ps" \
      $round $latest [llength $changes] $goal]
    if {![llength $changes]} {
      break
    }
    set shifts {}
    foreach change $changes {
      lassign $change name count early
      set driver [[$block findNet $name] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set input ""
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set input $iterm
        }
      }
      if {$input eq ""} {
        continue
      }
      set pin [get_pins "[[$driver getInst] getName]/[[$input getMTerm] getName]"]
      lassign [[$driver getInst] getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        incr put
        set buffer [insert_buffer -load_pins $pin -buffer_cell $master -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name clk_balance_$put -net_name clk_balance_net_$put]
        [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
      }
      lappend shifts [list $name $count $early]
    }
    estimate_parasitics -placement
    set leaves [sf_leaf_arrivals]
    set gains {}
    foreach shift $shifts {
      lassign $shift name count early
      if {[dict exists $leaves $name]} {
        lappend gains [expr {([tcl::mathfunc::min {*}[dict get $leaves $name]] - $early) / $count}]
      }
    }
    set measured [expr {[llength $gains] ? max(5.0, [tcl::mathop::+ {*}$gains] / [llength $gains]) : $step}]
  }
  return $put
}
