# Bad case for check_eco_share: one logic cell in 20 shifted by a site in memory
read_db $::env(CHECK_ODB)
set index 0
set shifted 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [incr index] % 20} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [ord::microns_to_dbu 0.054]}] $y
  incr shifted
}
puts "case: $shifted logic cells shifted by one site"
source scripts/check_eco_share.tcl
