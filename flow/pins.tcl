# Pins by interface and edge. North and south pins are on M5, west pins on
# M4, each on its layer's track grid.

set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]

# Port names that match each pattern in turn, in bus order
proc ports_matching {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      utl::error FLW 901 "No port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# One row of pins centred on an edge position, on the M4 or M5 track grid
# (48 nm pitch, 12 nm offset); a location is the centre of the pin
proc place_row {names edge center pitch} {
  set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
  set start [expr {$center - ([llength $names] - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set position [expr {$start + $index * $pitch}]
    set position [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
    switch $edge {
      south { place_pin -pin_name $name -layer M5 -location [list $position 0.096] -pin_size {0.024 0.192} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $position [expr {$die_height - 0.096}]] -pin_size {0.024 0.192} -force_to_die_boundary }
      west  { place_pin -pin_name $name -layer M4 -location [list 0.096 $position] -pin_size {0.192 0.024} -force_to_die_boundary }
    }
    incr index
  }
}

# Home node, south edge, middle
place_row [ports_matching lookup_req_valid lookup_req_ready lookup_req_data* lookup_rsp_valid lookup_rsp_data*] \
  south [expr {$die_width / 2}] 0.576

# Snoop network, north edge, middle of the central gap
place_row [ports_matching probe_req_valid probe_req_data* probe_req_credit probe_rsp_valid probe_rsp_data*] \
  north [expr {$die_width / 2}] 0.576

# West edge, from the south: ring, clocks and resets, scan with each
# chain's input beside its output
set scan_pins {}
foreach input [ports_matching scan_in*] {
  lappend scan_pins $input [string map {scan_in scan_out} $input]
}
set west_pins [concat \
  [ports_matching ring_in_valid ring_in_data* ring_out_valid ring_out_data*] \
  [ports_matching ring_clk ring_rst_n clk rst_n scan_en] \
  $scan_pins]
place_row $west_pins west 50.0 0.96
