# SRAM clock branches
#
# The tree builder gives the SRAMs and the clock gates a macro tree of their
# own and then delays every register to match it, so in run C3 the SRAMs at
# the ends of the row set the insertion delay (688 ps). The SRAM clock pins
# are therefore taken off the clock net before the tree is built. After it,
# each channel's pair of SRAMs gets a branch of its own: a chain of clock
# buffers from a tap on the tree, down to the south band, along it and up the
# channel, so that the pair is clocked the lead ahead of the registers that
# drive its inputs (design-review finding R8).

proc sf_sram_unhook {} {
  set ::sf_sram_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend ::sf_sram_clock_pins $iterm
      $iterm disconnect
    }
  }
  return [llength $::sf_sram_clock_pins]
}

# Latest arrival of clk's rising edge at a pin, in ps
proc sf_clock_arrival {pin} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} {
      set time [expr {[$path arrival] * 1e12}]
      if {$found eq "" || $time > $found} {
        set found $time
      }
    }
  }
  $paths finish
  return $found
}

proc sf_iterm_arrival {iterm} {
  return [sf_clock_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

# Point at a fraction of a path's length
proc sf_path_point {path fraction} {
  set segments {}
  set total 0
  foreach {x y} $path {
    if {[info exists last_x]} {
      set length [expr {abs($x - $last_x) + abs($y - $last_y)}]
      lappend segments [list $last_x $last_y $x $y $length]
      set total [expr {$total + $length}]
    }
    set last_x $x
    set last_y $y
  }
  set goal [expr {$fraction * $total}]
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2 length
    if {$goal <= $length || $segment eq [lindex $segments end]} {
      set t [expr {$length > 0 ? min(1.0, $goal / double($length)) : 0.0}]
      return [list [expr {int($x1 + $t * ($x2 - $x1))}] [expr {int($y1 + $t * ($y2 - $y1))}]]
    }
    set goal [expr {$goal - $length}]
  }
}

# Buffers of a branch: the extra delay buffers at its tap, then the others
# evenly from the tap to the channel top
proc sf_branch_build {branch count extra} {
  set block [ord::get_db_block]
  foreach name [dict get $branch buffers] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
  }
  foreach name [dict get $branch nets] {
    odb::dbNet_destroy [$block findNet $name]
  }

  set master [[ord::get_db] findMaster [dict get $branch master]]
  set id [dict get $branch id]
  set net [dict get $branch tap]
  set buffers {}
  set nets {}
  for {set index 0} {$index < $count + $extra} {incr index} {
    set inst [odb::dbInst_create $block $master "sram_clkbuf_${id}_$index"]
    set next [odb::dbNet_create $block "sram_clknet_${id}_$index"]
    $next setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $next
    if {$index < $extra} {
      set fraction [expr {0.01 * ($index + 1)}]
    } else {
      set fraction [expr {double($index - $extra) / max(1, $count - 1)}]
    }
    $inst setLocation {*}[sf_path_point [dict get $branch path] $fraction]
    $inst setPlacementStatus PLACED
    lappend buffers [$inst getName]
    lappend nets [$next getName]
    set net $next
  }
  foreach iterm [dict get $branch pins] {
    $iterm disconnect
    $iterm connect $net
  }
  dict set branch buffers $buffers
  dict set branch nets $nets
  dict set branch count $count
  dict set branch extra $extra
  return $branch
}

# A branch from a tap, with a buffer at the tap, one at the channel top and
# the others at most a spacing apart
proc sf_branch_from {branch tap extra} {
  lassign $tap net x y
  lassign [dict get $branch end] end_x end_y
  set band [dict get $branch band]
  set length [expr {abs($y - $band) + abs($x - $end_x) + abs($end_y - $band)}]
  dict set branch tap $net
  dict set branch path [list $x $y $x $band $end_x $band $end_x $end_y]
  dict set branch length $length
  set count [expr {max(2, int(ceil($length / double([dict get $branch spacing]))) + 1)}]
  return [sf_branch_build $branch $count $extra]
}

# Taps: clock nets driven by a tree or trunk buffer that drive tree buffers
# alone, so that a branch never loads a register's clock net. The leaf
# balance's small delay buffers are no taps either: a branch on one would
# slow its leaf.
proc sf_tap_nets {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match sram_clkbuf_* $name] || [string match clk_balance_* $name]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set internal 1
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
        set internal 0
      }
    }
    if {$internal && ![sf_behind_gate $inst]} {
      lappend taps $net
    }
  }
  return $taps
}

# Whether a clock gate drives a buffer, through other buffers. A branch
# tapped behind a gate clocks its SRAMs only when the gate is open: in R13
# two of bank 3's SRAMs hung on bank 3's write gate, which equivalence
# found (SO13).
proc sf_behind_gate {inst} {
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
  }
}

# The SRAMs' clock target: the mean latest clock arrival at the registers
# that drive their inputs, less the lead
proc sf_branch_target {srams lead} {
  set drivers {}
  foreach iterm $srams {
    set name [[$iterm getInst] getName]
    foreach start [get_fanin -to [get_pins "$name/addr_in* $name/wd_in* $name/we_in $name/ce_in"] -flat -startpoints_only] {
      if {[get_property $start is_register_clock]} {
        set time [sf_clock_arrival $start]
        if {$time ne ""} {
          lappend drivers $time
        }
      }
    }
  }
  return [expr {[tcl::mathop::+ {*}$drivers] / double([llength $drivers]) - $lead}]
}

proc sf_sram_branches {lead spacing master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  report_worst_slack -max

  # The south band just below the SRAM row
  set band ""
  foreach iterm $::sf_sram_clock_pins {
    set bottom [[[$iterm getInst] getBBox] yMin]
    if {$band eq "" || $bottom < $band} {
      set band $bottom
    }
  }
  set band [expr {$band - 4 * $dbu}]

  # Channel pairs: clock pins less than 20 um apart
  set pins {}
  foreach iterm $::sf_sram_clock_pins {
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $iterm $x $y]
  }
  set groups {}
  set group {}
  foreach pin [lsort -integer -index 1 $pins] {
    if {[llength $group] && [lindex $pin 1] - [lindex $group end 1] > 20 * $dbu} {
      lappend groups $group
      set group {}
    }
    lappend group $pin
  }
  lappend groups $group

  # Taps, with their arrivals and places
  set taps {}
  foreach net [sf_tap_nets] {
    set output [$net getFirstOutput]
    set arrival [sf_iterm_arrival $output]
    if {$arrival ne ""} {
      lassign [$output getAvgXY] found x y
      lappend taps [list $net $x $y $arrival]
    }
  }

  # First branches from an estimate of 0.55 ps a micron
  set branches {}
  foreach group $groups {
    set srams {}
    set sum_x 0
    set top 0
    foreach pin $group {
      lassign $pin iterm x y
      lappend srams $iterm
      incr sum_x $x
      set top [expr {max($top, $y)}]
    }
    set end_x [expr {$sum_x / [llength $group]}]
    set end_y [expr {$top - 2 * $dbu}]

    set target [sf_branch_target $srams $lead]

    set best ""
    foreach tap $taps {
      lassign $tap net x y arrival
      set length [expr {(abs($y - $band) + abs($x - $end_x) + abs($end_y - $band)) / double($dbu)}]
      set error [expr {abs($target - $arrival - 0.55 * $length)}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $tap]
      }
    }
    set branch [dict create id [llength $branches] pins $srams buffers {} nets {} master $master \
      target $target end [list $end_x $end_y] band $band spacing [expr {$spacing * $dbu}]]
    lappend branches [sf_branch_from $branch [lindex $best 1] 0]
  }

  # Tuning by measurement. Each round measures every branch's own delay a
  # micron; a late branch moves to the latest earlier tap that leaves room
  # for it, and an early one gets a delay buffer at its tap.
  for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    report_worst_slack -max
    set changed 0
    set updated {}
    foreach branch $branches {
      set arrivals [lmap iterm [dict get $branch pins] {sf_iterm_arrival $iterm}]
      set arrival [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
      set target [dict get $branch target]
      set error [expr {$target - $arrival}]
      set tap [dict get $branch tap]
      set tap_arrival [sf_iterm_arrival [$tap getFirstOutput]]
      set extra [dict get $branch extra]
      utl::info FLW 932 [format "SRAM branch %d round %d: %d+%d buffers from %s (%.1f ps), SRAMs at %.1f ps, target %.1f ps" \
        [dict get $branch id] $round [dict get $branch count] $extra [$tap getName] $tap_arrival $arrival $target]
      if {abs($error) > 8.0 && ($round == 0 || $error < 0 || $extra >= 4)} {
        set per_micron [expr {($arrival - $tap_arrival) / double([dict get $branch length])}]
        lassign [dict get $branch end] end_x end_y
        set band [dict get $branch band]
        set best ""
        foreach candidate $taps {
          lassign $candidate net x y
          set candidate_arrival [sf_iterm_arrival [$net getFirstOutput]]
          set estimate [expr {$candidate_arrival + (abs($y - $band) + abs($x - $end_x) + abs($end_y - $band)) * $per_micron}]
          if {$estimate > $target || ($error < 0 && $candidate_arrival >= $tap_arrival)} {
            continue
          }
          if {$best eq "" || $estimate > [lindex $best 0]} {
            set best [list $estimate $candidate]
          }
        }
        if {$best ne "" && [lindex $best 1 0] ne $tap} {
          set branch [sf_branch_from $branch [lindex $best 1] 0]
          incr changed
        }
      } elseif {$error > 8.0} {
        set branch [sf_branch_build $branch [dict get $branch count] [expr {$extra + 1}]]
        incr changed
      }
      lappend updated $branch
    }
    set branches $updated
    if {!$changed} {
      break
    }
  }
  return [llength $branches]
}

# The branches again after global routing. The estimate of placement that
# tuned them misses the routed wires: at global routing in run R5 the SS
# leads spread from 31 to 66 ps to 23 to 117 ps. Each round measures every
# branch with global-routing parasitics. A branch whose SRAMs are early by
# more than the tolerance gets a delay buffer ahead of its first buffer. A
# late one loses a buffer that an earlier round added, or else its first
# buffer takes its input from an earlier tap within 50 um, the one whose
# estimate (0.55 ps a micron to the first buffer) comes nearest the target
# without passing it. The changed nets are routed again incrementally. It
# returns the number of buffers added, net of those removed.
proc sf_sram_retune {lead tolerance rounds master} {
  set block [ord::get_db_block]
  set pins [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[regexp {^sram_clknet_(\d+)_\d+$} [[$iterm getNet] getName] -> id]} {
      dict lappend pins $id $iterm
    }
  }
  estimate_parasitics -global_routing
  report_worst_slack -max
  set targets [dict create]
  dict for {id srams} $pins {
    dict set targets $id [sf_branch_target $srams $lead]
  }
  set taps [sf_tap_nets]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set cell [[ord::get_db] findMaster $master]
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -global_routing
    report_worst_slack -max
    set changes {}
    dict for {id srams} $pins {
      set arrivals [lmap iterm $srams {sf_iterm_arrival $iterm}]
      set arrival [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
      set error [expr {[dict get $targets $id] - $arrival}]
      # The branch's first buffer: follow the drivers back from the SRAMs
      set head [[[lindex $srams 0] getNet] getFirstOutput]
      while {1} {
        set input [[[$head getInst] findITerm A] getNet]
        set driver [$input getFirstOutput]
        if {$driver eq "NULL" || ![string match "sram_clkbuf_${id}_*" [[$driver getInst] getName]]} {
          break
        }
        set head $driver
      }
      utl::info FLW 934 [format "SRAM branch %s retune round %d: first buffer %s, SRAMs at %.1f ps, target %.1f ps" \
        $id $round [[$head getInst] getName] $arrival [dict get $targets $id]]
      if {$error > $tolerance} {
        lappend changes [list add $id $head]
      } elseif {$error < -$tolerance && [string match "sram_clkbuf_${id}_d*" [[$head getInst] getName]]} {
        lappend changes [list remove $id $head]
      } elseif {$error < -$tolerance} {
        set tap [[[$head getInst] findITerm A] getNet]
        set tap_arrival [sf_iterm_arrival [$tap getFirstOutput]]
        lassign [[[$head getInst] findITerm A] getAvgXY] found head_x head_y
        set best ""
        foreach candidate $taps {
          set output [$candidate getFirstOutput]
          lassign [$output getAvgXY] found x y
          set distance [expr {(abs($x - $head_x) + abs($y - $head_y)) / double($dbu)}]
          if {$candidate eq $tap || $distance > 50.0} {
            continue
          }
          set candidate_arrival [sf_iterm_arrival $output]
          if {$candidate_arrival eq "" || $candidate_arrival >= $tap_arrival} {
            continue
          }
          set estimate [expr {$arrival - $tap_arrival + $candidate_arrival + 0.55 * $distance}]
          if {$estimate <= [dict get $targets $id] + 0.5 * $tolerance && ($best eq "" || $estimate > [lindex $best 0])} {
            set best [list $estimate $candidate]
          }
        }
        if {$best ne ""} {
          lappend changes [list move $id $head [lindex $best 1]]
        } else {
          utl::warn FLW 935 "SRAM branch $id is [format %.1f [expr {-$error}]] ps late with no earlier tap within 50 um"
        }
      }
    }
    if {![llength $changes]} {
      break
    }
    global_route -start_incremental
    foreach change $changes {
      lassign $change action id head new_tap
      set first [$head getInst]
      set tap [[$first findITerm A] getNet]
      if {$action eq "move"} {
        [$first findITerm A] disconnect
        [$first findITerm A] connect $new_tap
      } elseif {$action eq "add"} {
        set index 0
        while {[$block findInst "sram_clkbuf_${id}_d$index"] ne "NULL"} {
          incr index
        }
        set inst [odb::dbInst_create $block $cell "sram_clkbuf_${id}_d$index"]
        set net [odb::dbNet_create $block "sram_clknet_${id}_d$index"]
        $net setSigType CLOCK
        [$inst findITerm A] connect $tap
        [$inst findITerm Y] connect $net
        [$first findITerm A] disconnect
        [$first findITerm A] connect $net
        $inst setLocation {*}[$first getLocation]
        $inst setPlacementStatus PLACED
        incr added
      } else {
        set output [[$first findITerm Y] getNet]
        foreach load [$output getITerms] {
          if {[$load isInputSignal]} {
            $load disconnect
            $load connect $tap
          }
        }
        foreach iterm [$first getITerms] {
          $iterm disconnect
        }
        odb::dbInst_destroy $first
        odb::dbNet_destroy $output
        incr added -1
      }
    }
    detailed_placement
    global_route -end_incremental
  }
  estimate_parasitics -global_routing
  return $added
}
