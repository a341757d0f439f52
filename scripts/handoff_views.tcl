# Abstract, netlists, pin table and parasitics of a final database

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# Netlists
# Taps, decaps and fillers have no signal pin and no timing view, so the
# logical netlist leaves them out and the one with supplies keeps them.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(HANDOFF_VERILOG)
write_verilog -include_pwr_gnd $::env(HANDOFF_SUPPLY_VERILOG)

# Signal pins in edge order
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == [$die xMin]} {
      lassign [list 0 west $y] rank edge along
    } elseif {[$box yMin] == [$die yMin]} {
      lassign [list 1 south $x] rank edge along
    } elseif {[$box yMax] == [$die yMax]} {
      lassign [list 2 north $x] rank edge along
    } else {
      lassign [list 3 east $y] rank edge along
    }
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    lappend pins [list $rank $along $edge [$bterm getName] [string tolower [$bterm getIoType]] $layer \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
set table [open $::env(HANDOFF_PINS) w]
puts $table "# west and east pins from south to north, south and north pins from west to east"
puts $table "# edge\tport\tdirection\tlayer\tx_um\ty_um"
foreach pin [lsort -integer -index 0 [lsort -integer -index 1 $pins]] {
  lassign $pin rank along edge name direction layer x y
  puts $table [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" $edge $name $direction $layer $x $y]
}
close $table

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
