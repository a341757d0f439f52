# Clock wires are estimated on M5, where the tree is routed, not at the
# platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# Clock gate clones
# A gate that drives a few hundred registers needs three or four buffer
# levels below it, and its enable path loses that time against registers
# on the main tree. Gates with more than 32 registers are cloned, one clone
# for each group of up to 32 registers near each other, sharing the gate's
# clock and enable nets. The gate and each clone stand at their group's
# centre.
set block [ord::get_db_block]
set cloned 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [expr {([llength $sinks] + 31) / 32}]
  if {$groups < 2} {
    continue
  }

  # Groups: columns by x, each column split in two by y
  set columns [expr {($groups + 1) / 2}]
  set per_column [expr {([llength $sinks] + $columns - 1) / $columns}]
  set sorted [lsort -integer -index 1 $sinks]
  set clusters {}
  for {set column 0} {$column < $columns} {incr column} {
    set members [lsort -integer -index 2 [lrange $sorted [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
    set half [expr {([llength $members] + 1) / 2}]
    lappend clusters [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]
  }

  # The first group stays on the gate, which moves to that group's centre
  # like every clone to its own. Left where placement put it, R3's gate was
  # joined with gates up to 119 um away on one leaf, whose buffer took
  # 132 ps at FF on R22's route.
  set sum_x 0
  set sum_y 0
  foreach member [lindex $clusters 0] {
    lassign $member iterm x y
    incr sum_x $x
    incr sum_y $y
  }
  $gate setLocation [expr {$sum_x / [llength [lindex $clusters 0]]}] [expr {$sum_y / [llength [lindex $clusters 0]]}]
  $gate setPlacementStatus PLACED
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    if {![llength $cluster]} {
      continue
    }
    incr index
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
    set net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach member $cluster {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $clone setPlacementStatus PLACED
    incr cloned
  }
}
utl::info FLW 928 "$cloned clock gate clones added"

# Clone test enables
# A clone shares its gate's clock and enable, but its test enable goes to
# the nearest leaf of the scan-enable tree. On the gate's leaf it hung up to
# 250 um away, where func mode holds scan_en constant, so repair never saw
# the 1.3 ns slew that shift mode then had at the clone (run R11).
set leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_en_tree_leaf_* [$inst getName]]} {
    set output [[$inst findITerm Y] getNet]
    lassign [$inst getLocation] x y
    lappend leaves [list $output $x $y]
  }
}
if {$cloned && ![llength $leaves]} {
  utl::error FLW 941 "clock gate clones but no scan_en tree leaves"
}
set farthest 0
foreach inst [$block getInsts] {
  if {![string match *_clone* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf output leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $output
      set best_distance $distance
    }
  }
  set enable [$inst findITerm SE]
  $enable disconnect
  $enable connect $best
  set farthest [expr {max($farthest, $best_distance)}]
}
utl::info FLW 942 [format "clone test enables on their nearest scan_en leaf, farthest %.1f um" \
  [expr {$farthest / double([$block getDbUnitsPerMicron])}]]

# Clock gates
# Every gate and clone becomes an LVT ICGx5. Into the BUFx24 that the tree
# builder puts below a gate, an ICGx1 took about 70 ps at SS from the buffer
# feeding it, and an ICGx5 about 50. An LVT gate also keeps its share of the
# insertion delay from SS to FF like the LVT tree around it. Repair cannot
# size them, since the platform bars ICG cells.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# SRAM clock pins stay off the clock net until the tree is built
source flow/sram_clock.tcl
utl::info FLW 931 "[sf_sram_unhook] SRAM clock pins taken off the clock net"

# Clock trunk
# LVT BUFx24 at most 100 um apart carry clk from its pin on the west edge
# along the top of the south band to the middle of the sinks in the central
# gap, at double width and spacing. The tree below starts at the trunk's
# end, so the 250 um from the pin are common to every path and CRPR takes
# back their derate. The router keeps every clock net above the leaves on
# M5 to M7, next to the M5 that its wires are estimated on.
source flow/clock_trunk.tcl
create_ndr -name CLK_2W2S -width {M5:M7 *2} -spacing {M5:M7 *2}
set_routing_layers -clock M5-M7
set trunk_end [sf_clock_trunk clk BUFx24_ASAP7_75t_L 100 CLK_2W2S]

# Tree below the trunk
# With -clk_nets the builder buffers only the nets it is given, so the
# trunk's end, ring_clk and every gated net are listed. It then no longer
# balances the gated branches against the rest (flow/post_cts.tcl does).
# Clock gates are clustered by up to four within 20 um. In clusters of
# eight within 40 um the gate tree stopped two levels below the trunk's end,
# and each of its four lowest nets carried about ten BUFx24 inputs over 100
# by 40 um. Routed, those nets took up to 125 ps where the placement
# estimate gave 35, which spread the gates over 234 ps in R12's extraction.
# With smaller clusters the tree is deeper and its nets shorter: at global
# routing, before any balance there, the registers spread over 107 ps with
# clusters of four (probe CK3) and 137 ps with pairs (CK1), against 217 ps
# for R12's tree. The tool's own non-default rule (double spacing on every
# net above the leaves, 1,181 nets) is left out: with it global routing had
# 1,419 gcells over after five rounds in the central gap, without it 58
# (probes G12 and G15).
set clock_nets [list $trunk_end [[[$block findBTerm ring_clk] getNet] getName] {*}[sf_gated_nets]]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none -buf_list $::env(CTS_BUF_LIST) \
  -macro_clustering_size 4 -macro_clustering_max_diameter 20 -clk_nets [join $clock_nets " "]]

global_connect
detailed_placement
