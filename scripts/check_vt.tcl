# SLVT share of the logic cells

# At most 28% of the logic cells may be SLVT.
set slvt_limit 28.0

# Logic cells are the instances whose master has class CORE and no subclass.
# Taps (CORE WELLTAP), fill and decap (CORE SPACER), ties (CORE TIEHIGH,
# TIELOW) and antenna cells are counted apart by class, and so are the
# macros (BLOCK). A logic cell without a flavor suffix is counted as unknown
# and fails the check, because the share is then not known.
proc vt_counts {block} {
  set counts [dict create RVT 0 LVT 0 SLVT 0 unknown 0]
  set apart [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [$master getType]
    if {$class ne "CORE"} {
      dict incr apart $class
      continue
    }
    switch -regexp -- [$master getName] {
      {_ASAP7_75t_R$} { dict incr counts RVT }
      {_ASAP7_75t_L$} { dict incr counts LVT }
      {_ASAP7_75t_SL$} { dict incr counts SLVT }
      default { dict incr counts unknown }
    }
  }
  return [list $counts $apart]
}

# The database is read here unless the caller has loaded one already.
if {[ord::get_db_block] eq "NULL"} {
  if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
    puts "FAIL no database to read (CHECK_ODB)"
    puts "check_vt: FAIL"
    exit 1
  }
  read_db $::env(CHECK_ODB)
}
set block [ord::get_db_block]

lassign [vt_counts $block] counts apart
set logic [tcl::mathop::+ {*}[dict values $counts]]
set failures 0

puts [format "%-8s %8s %7s" flavor cells share]
dict for {flavor number} $counts {
  set share [expr {$logic ? 100.0 * $number / $logic : 0.0}]
  puts [format "%-8s %8d %6.2f%%" $flavor $number $share]
}
puts [format "%-8s %8d" logic $logic]
set kinds {CORE_WELLTAP taps CORE_SPACER "fill and decap" CORE_TIEHIGH ties CORE_TIELOW ties
  CORE_ANTENNACELL antenna BLOCK macros}
dict for {class number} $apart {
  set kind [expr {[dict exists $kinds $class] ? [dict get $kinds $class] : "other"}]
  puts [format "apart    %8d %s (%s)" $number $kind $class]
}

if {$logic == 0} {
  puts "FAIL no logic cells found"
  incr failures
} else {
  set slvt_share [expr {100.0 * [dict get $counts SLVT] / $logic}]
  if {$slvt_share > $slvt_limit} {
    puts [format "FAIL SLVT share %.2f%% is over the %.0f%% limit" $slvt_share $slvt_limit]
    incr failures
  } else {
    puts [format "pass SLVT share %.2f%% is within the %.0f%% limit" $slvt_share $slvt_limit]
  }
}
if {[dict get $counts unknown]} {
  puts "FAIL [dict get $counts unknown] logic cells have no flavor suffix"
  incr failures
}

if {$failures} {
  puts "check_vt: FAIL"
  exit 1
}
puts "check_vt: pass"
