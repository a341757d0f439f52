# Share of instances that the I/O ECO added, moved or removed

# At most 3% of the frozen revision's instances may be added or moved. A
# removed instance is counted with them.
set share_limit 3.0

# Fill and decap (class CORE_SPACER) are placed again around every change,
# so neither database counts them. A resized cell that kept its place is
# listed apart and not counted, since sizing is allowed.
proc placed_instances {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    dict set state [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $state
}

proc fail_and_exit {message} {
  puts "FAIL $message"
  puts "check_eco_share: FAIL"
  exit 1
}

# The ECO database is read here unless the caller has loaded one already.
if {[ord::get_db_block] eq "NULL"} {
  if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
    fail_and_exit "no ECO database to read (CHECK_ODB)"
  }
  read_db $::env(CHECK_ODB)
}
if {![info exists ::env(CHECK_FROZEN_ODB)] || ![file readable $::env(CHECK_FROZEN_ODB)]} {
  fail_and_exit "no frozen database to read (CHECK_FROZEN_ODB)"
}
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(CHECK_FROZEN_ODB)

set frozen [placed_instances [[$frozen_db getChip] getBlock]]
set eco [placed_instances [ord::get_db_block]]
if {![dict size $frozen]} {
  fail_and_exit "no instances in the frozen database"
}

set added {}
set moved {}
set resized {}
dict for {name now} $eco {
  if {![dict exists $frozen $name]} {
    lappend added $name
    continue
  }
  set was [dict get $frozen $name]
  if {[lrange $was 0 1] ne [lrange $now 0 1]} {
    lappend moved $name
  } elseif {[lindex $was 2] ne [lindex $now 2]} {
    lappend resized $name
  }
}
set removed {}
dict for {name was} $frozen {
  if {![dict exists $eco $name]} {
    lappend removed $name
  }
}

puts [format "%-10s %8d" frozen [dict size $frozen]]
foreach {kind names} [list added $added moved $moved removed $removed "resized" $resized] {
  puts [format "%-10s %8d %s" $kind [llength $names] [lrange $names 0 4]]
}
set changed [expr {[llength $added] + [llength $moved] + [llength $removed]}]
set share [expr {100.0 * $changed / [dict size $frozen]}]
if {$share > $share_limit} {
  fail_and_exit [format "%.2f%% of the frozen instances added, moved or removed (%d), over the %.0f%% limit" \
    $share $changed $share_limit]
}
puts [format "pass %.2f%% of the frozen instances added, moved or removed (%d), within the %.0f%% limit" \
  $share $changed $share_limit]
puts "check_eco_share: pass"
