# Probe ports on the north edge, east of 80% of the die width

proc fail_and_exit {message} {
  puts "FAIL $message"
  puts "check_probe_pins: FAIL"
  exit 1
}

# The database is read here unless the caller has loaded one already.
if {[ord::get_db_block] eq "NULL"} {
  if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
    fail_and_exit "no database to read (CHECK_ODB)"
  }
  read_db $::env(CHECK_ODB)
}
set block [ord::get_db_block]
set die [$block getDieArea]
set east_fifth [expr {[ord::dbu_to_microns [$die xMin]] + 0.8 * [ord::dbu_to_microns [$die dx]]}]

set checked 0
set failures 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match probe_* $name]} {
    continue
  }
  incr checked
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    puts "FAIL $name has no pin shape"
    incr failures
    continue
  }
  foreach bpin $bpins {
    set box [$bpin getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    set y [ord::dbu_to_microns [$box yMax]]
    if {[$bpin getPlacementStatus] eq "NONE"} {
      puts "FAIL $name is not placed"
      incr failures
    } elseif {[$box yMax] != [$die yMax]} {
      puts [format "FAIL %s ends at y %.3f um, not on the north edge" $name $y]
      incr failures
    } elseif {$x < $east_fifth} {
      puts [format "FAIL %s starts at x %.3f um, west of %.3f um" $name $x $east_fifth]
      incr failures
    }
  }
}
if {!$checked} {
  fail_and_exit "no probe port in the database"
}
if {$failures} {
  fail_and_exit "$failures of $checked probe ports off the east fifth of the north edge"
}
puts [format "pass %d probe ports on the north edge east of %.3f um" $checked $east_fifth]
puts "check_probe_pins: pass"
