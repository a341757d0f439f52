# Scan chains, stitched by location after global placement. Chain 0 takes the
# ring_clk registers and chains 1 to 15 the clk registers, in bands from
# south to north. A synchronizer's first stage is always followed by its
# second stage, so no chain ends on it. The order goes to scan_chains.tsv in
# the results folder.

set block [ord::get_db_block]

# The driving pin of a net, or "" for a port or an undriven net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Buffers, inverters and delay cells
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The flop whose output reaches this D pin through repeaters, or ""
proc source_flop {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {![is_repeater $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Scan flops that this flop's output reaches through repeaters
proc sink_flops {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {[$iterm isOutputSignal] || $sink eq $inst} {
        continue
      }
      if {[string match SDFH* [[$sink getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $sink
      } elseif {[is_repeater $sink]} {
        lappend nets [[$sink findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Scan flops by clock
set domain {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
    dict set domain $inst [clock_port [$inst findITerm CLK]]
  }
}

# Synchronizer first stages and the second stage each one feeds
set second_stage {}
foreach inst $scan_flops {
  set source [source_flop [$inst findITerm D]]
  if {$source eq "" || [$source findITerm CLK] eq "NULL"} {
    continue
  }
  set source_clock [clock_port [$source findITerm CLK]]
  if {$source_clock eq "" || $source_clock eq [dict get $domain $inst]} {
    continue
  }
  # A first stage feeds its second stage and nothing else; a flop that
  # feeds more is a capture register behind a handshake, not a synchronizer.
  set sinks [sink_flops $inst]
  if {[llength $sinks] == 1} {
    dict set second_stage $inst [lindex $sinks 0]
  }
}
set followers [dict values $second_stage]
puts "Scan stitch: [dict size $second_stage] synchronizers kept as stage pairs"

# Units to order: a flop, or a synchronizer's two stages together
set units {ring_clk {} clk {}}
foreach inst $scan_flops {
  if {$inst in $followers} {
    continue
  }
  set clock [dict get $domain $inst]
  if {$clock ni {clk ring_clk}} {
    utl::error FLW 912 "Scan flop [$inst getName] is clocked from '$clock', not clk or ring_clk"
  }
  set unit [list $inst]
  if {[dict exists $second_stage $inst]} {
    lappend unit [dict get $second_stage $inst]
  }
  dict lappend units $clock [list {*}[centre $inst] $unit]
}

# Split a domain's units into bands of equal flop count, south to north.
# Each chain starts and ends at the middle of the die, where the clock tree's
# root is: it runs west along the upper half of its band, back east along the
# lower half, and west again along the upper half to the middle. Its first and
# last flops face ports, and the sign-off holds port registers to a clock
# arrival near the mean; chains that ended at the west edge put three of
# them 69 ps out (run R6). The port wires to the middle, about 270 um, fit
# well inside the scan ports' budgets.
proc order_chains {units count} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set bands {}
  set band {}
  set filled 0
  foreach unit [lsort -real -index 1 $units] {
    lappend band $unit
    incr filled [llength [lindex $unit 2]]
    if {[llength $bands] < $count - 1 && $filled >= $total * ([llength $bands] + 1) / $count} {
      lappend bands $band
      set band {}
    }
  }
  lappend bands $band
  set ordered {}
  foreach band $bands {
    set middle [lindex [lsort -real -index 1 $band] [expr {[llength $band] / 2}] 1]
    set upper {}
    set lower {}
    foreach unit $band {
      if {[lindex $unit 1] >= $middle} {
        lappend upper $unit
      } else {
        lappend lower $unit
      }
    }
    set upper_west {}
    set upper_east {}
    foreach unit $upper {
      if {[lindex $unit 0] < $::scan_middle_x} {
        lappend upper_west $unit
      } else {
        lappend upper_east $unit
      }
    }
    set flops {}
    foreach unit [concat [lsort -real -decreasing -index 0 $upper_west] [lsort -real -index 0 $lower] \
                    [lsort -real -decreasing -index 0 $upper_east]] {
      lappend flops {*}[lindex $unit 2]
    }
    lappend ordered $flops
  }
  return $ordered
}

set die [$block getDieArea]
set ::scan_middle_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set chains [concat \
  [order_chains [dict get $units ring_clk] 1] \
  [order_chains [dict get $units clk] 15]]

# A net for an output pin, created if the pin has none
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Port buffer at a scan port that the chain reaches directly. The port
# buffering of global placement passes over scan_in, which the RTL leaves
# unread, and over the tied scan_out, so without this the chain's first and
# last flops would face the tester's load and the hold repair would have no
# place at the port.
proc port_buffer {bterm} {
  set block [ord::get_db_block]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] "${name}_port_buffer"]
  set port_net [$bterm getNet]
  set inner_net [odb::dbNet_create $block "${name}_port"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  } else {
    $bterm disconnect
    $bterm connect $inner_net
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}

# Stitch: scan_in[i], SI to QN flop by flop, scan_out[i]. The RTL ties
# scan_out low, so its tie cell goes once nothing else uses it; a port
# buffer in front of scan_out stays and takes the chain instead.
set chain_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_file "# Each SDFH inverts: QN is the complement of SI in shift."
puts $chain_file "chain\tposition\tinstance\tclock"
set index 0
foreach flops $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  set position 0
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net [$inst findITerm QN]]
    puts $chain_file "$index\t$position\t[$inst getName]\t[dict get $domain $inst]"
    incr position
  }

  set old_net [$scan_out getNet]
  set sink $scan_out
  if {$old_net ne "NULL"} {
    set driver [net_driver $old_net]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set sink [[$driver getInst] findITerm A]
      set old_net [$sink getNet]
    }
    $sink disconnect
    set old_driver [net_driver $old_net]
    if {[llength [$old_net getITerms]] + [llength [$old_net getBTerms]] <= 1} {
      if {$old_driver ne "" && [string match TIE* [[[$old_driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$old_driver getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  $sink connect $net
  if {$sink eq $scan_out} {
    port_buffer $scan_out
  }
  if {[llength [[$scan_in getNet] getITerms]] == 1 && [[lindex [[$scan_in getNet] getITerms] 0] getInst] eq [lindex $flops 0]} {
    port_buffer $scan_in
  }
  puts "Scan chain $index: [llength $flops] flops"
  incr index
}
close $chain_file

# scan_en tree, planned. Leaves (BUFx4f) take at most 24 SE loads within
# about 20 um, branches (BUFx12f) at most 24 leaves within about 60 um, and
# a trunk of BUFx16f at most 100 um apart runs east from the scan_en pin on
# the west edge, 6 um below the SRAM row, with one BUFx12f tap per trunk
# segment for the branches nearest it. The tree that clustered 24 loads a
# BUFx4f level by level, with repair_design's buffers on top, reached the SE
# pins in 504/671/803 ps (min/mean/max) with 523 repeaters and SE slews up
# to 277 ps; this one in 203/513/644 ps with 634 and 130 ps (SS, shift SDC,
# placement parasitics, both on the same ci placement).
# The flow's SDC holds scan_en at 0, and repair leaves such a net alone, so
# the hold is lifted while repair_design sizes and buffers the tree.
source flow/clock_trunk.tcl

# Groups of at most size points {x y item} within span um, by halving a
# group along its longer side until it fits
proc scan_en_groups {points size span} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $size && max($width, $height) <= $span} {
    return [list $points]
  }
  set points [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $points] / 2}]
  return [concat [scan_en_groups [lrange $points 0 $half-1] $size $span] \
                 [scan_en_groups [lrange $points $half end] $size $span]]
}

# The mean of points {x y ...}
proc scan_en_centroid {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# A buffer centred at x y um, named name with its output net, driven from
# the net input; it returns the output net
proc scan_en_buffer {name master x y input} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set buffer [odb::dbInst_create $block $cell $name]
  set net [odb::dbNet_create $block $name]
  $buffer setLocation [expr {[ord::microns_to_dbu $x] - [$cell getWidth] / 2}] \
                      [expr {[ord::microns_to_dbu $y] - [$cell getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $net
}

set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [list {*}[centre [$iterm getInst]] $iterm]
  }
}

# Leaves and branches, each at the centroid of what it drives
set leaves [lmap group [scan_en_groups $loads 24 20.0] {list {*}[scan_en_centroid $group] $group}]
set branches [lmap group [scan_en_groups $leaves 24 60.0] {list {*}[scan_en_centroid $group] $group}]

# Trunk from beside the pin to the easternmost branch, in equal segments
set sram_bottom [lindex [sf_sram_gap] 2]
set core [$block getCoreArea]
set pin [$scan_enable_port getBBox]
set trunk_y [expr {[ord::dbu_to_microns $sram_bottom] - 6.0}]
set trunk_west [expr {max([ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]], [ord::dbu_to_microns [$core xMin]] + 1.0)}]
set trunk_east [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 0}]]
set segments [expr {max(1, int(ceil(($trunk_east - $trunk_west) / 100.0)))}]
set segment_length [expr {max(0.0, $trunk_east - $trunk_west) / $segments}]

# Each branch goes to the tap at the middle of the segment beside it
set tap_branches [dict create]
foreach branch $branches {
  set segment [expr {min($segments - 1, max(0, int(([lindex $branch 0] - $trunk_west) / max($segment_length, 1.0))))}]
  dict lappend tap_branches $segment $branch
}

set trunk_net $scan_enable
set leaf_count 0
set branch_count 0
for {set segment 0} {$segment < $segments} {incr segment} {
  set x [expr {$trunk_west + $segment * $segment_length}]
  set trunk_net [scan_en_buffer "scan_en_tree_trunk_$segment" BUFx16f_ASAP7_75t_R $x $trunk_y $trunk_net]
  if {![dict exists $tap_branches $segment]} {
    continue
  }
  set tap_net [scan_en_buffer "scan_en_tree_tap_$segment" BUFx12f_ASAP7_75t_R \
    [expr {$x + $segment_length / 2}] $trunk_y $trunk_net]
  foreach branch [dict get $tap_branches $segment] {
    lassign $branch x y branch_leaves
    set branch_net [scan_en_buffer "scan_en_tree_branch_$branch_count" BUFx12f_ASAP7_75t_R $x $y $tap_net]
    incr branch_count
    foreach leaf $branch_leaves {
      lassign $leaf x y leaf_loads
      set leaf_net [scan_en_buffer "scan_en_tree_leaf_$leaf_count" BUFx4f_ASAP7_75t_R $x $y $branch_net]
      incr leaf_count
      foreach load $leaf_loads {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $leaf_net
      }
    }
  }
}
utl::info FLW 940 [format "scan_en tree: %d SE loads, %d leaves, %d branches, %d taps, %d trunk repeaters over %.0f um at y %.1f um" \
  [llength $loads] $leaf_count $branch_count [dict size $tap_branches] $segments [expr {$trunk_east - $trunk_west}] $trunk_y]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# The port and scan-enable buffers made here join the supply nets
global_connect

# Every scan flop and clock gate must have its SE on scan_en
proc reaches_port {iterm port} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SE]
  if {$enable ne "NULL" && ![reaches_port $enable scan_en]} {
    utl::error FLW 913 "[$inst getName]/SE is not on scan_en"
  }
}
