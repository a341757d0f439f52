# Clock wires are estimated on M5, where the tree is routed, not at the
# platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# Clock gate clones
# A gate that drives a few hundred registers needs three or four buffer
# levels below it, and its enable path loses that time against registers
# on the main tree. Gates with more than 32 registers are cloned, one clone
# for each group of up to 32 registers near each other, each placed at its
# group's centre and sharing the gate's clock and enable nets.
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

  # First group stays on the gate, each other gets a clone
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

# SRAM clock pins stay off the clock net until the tree is built
source flow/sram_clock.tcl
utl::info FLW 931 "[sf_sram_unhook] SRAM clock pins taken off the clock net"

global_connect
detailed_placement
