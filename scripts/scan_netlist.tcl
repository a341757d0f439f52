# Netlist of a placed or later database for the scan shift simulation

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Optional link edit
# Each line of the edit file names a chain, a position and "skip". A skip
# moves the next flop's scan input onto the net that feeds the named flop, so
# the chain is one flop shorter. The database file is never written.
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
  set chain_table {}
  set file [open $::env(SCAN_CHAINS)]
  foreach line [split [read $file] \n] {
    set fields [split $line \t]
    if {[llength $fields] < 3 || ![string is integer -strict [lindex $fields 0]]} {
      continue
    }
    dict set chain_table [lindex $fields 0],[lindex $fields 1] [lindex $fields 2]
  }
  close $file

  set edits 0
  set file [open $::env(SCAN_EDIT)]
  foreach line [split [read $file] \n] {
    set fields [split [string trim $line] \t]
    if {[llength $fields] != 3 || [string match #* $line]} {
      continue
    }
    lassign $fields chain position action
    if {$action ne "skip"} {
      error "scan edit: unknown action $action"
    }
    set next [expr {$position + 1}]
    if {![dict exists $chain_table $chain,$position] || ![dict exists $chain_table $chain,$next]} {
      error "scan edit: chain $chain has no positions $position and $next"
    }
    set skipped [$block findInst [dict get $chain_table $chain,$position]]
    set following [$block findInst [dict get $chain_table $chain,$next]]
    if {$skipped eq "NULL" || $following eq "NULL"} {
      error "scan edit: chain $chain position $position or $next is not in the database"
    }
    set feed [[$skipped findITerm SI] getNet]
    set scan_input [$following findITerm SI]
    $scan_input disconnect
    $scan_input connect $feed
    puts "scan edit: chain $chain skips position $position ([$skipped getName])"
    incr edits
  }
  close $file
  if {$edits == 0} {
    error "scan edit: no edit found in $::env(SCAN_EDIT)"
  }
}

# Net names
# The scan enable tree gives each buffer the name of the net it drives, and
# Verilog has one name space for both, so simulators reject the netlist. Such
# nets are renamed in memory only.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "scan netlist: $renamed nets renamed apart from their driving buffers"

# Physical-only cells
# Tap, fill and decap cells have no signal pins and no simulation model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
