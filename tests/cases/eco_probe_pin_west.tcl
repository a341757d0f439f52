# Bad case for check_probe_pins: probe_req_data[0] put back at the middle of the north edge in memory
read_db $::env(CHECK_ODB)
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name {probe_req_data[0]} -layer M5 -pin_size {0.024 0.192} -force_to_die_boundary \
  -location [list [ord::dbu_to_microns [expr {[$die dx] / 2}]] [expr {[ord::dbu_to_microns [$die dy]] - 0.096}]]
puts "case: probe_req_data\[0\] moved to the middle of the north edge"
source scripts/check_probe_pins.tcl
