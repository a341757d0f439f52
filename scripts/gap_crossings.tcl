# Central gap traffic of sf_slice from a placed database

if {![info exists ::env(GAP_ODB)] || ![file readable $::env(GAP_ODB)]} {
  puts "FAIL no readable database in GAP_ODB"
  exit 1
}
set unclassified_limit 0.05
if {[info exists ::env(GAP_UNCLASSIFIED_LIMIT)]} {
  set unclassified_limit $::env(GAP_UNCLASSIFIED_LIMIT)
}
set out_file ""
if {[info exists ::env(GAP_OUT)]} {
  set out_file [open $::env(GAP_OUT) w]
}

proc emit {line} {
  global out_file
  puts $line
  if {$out_file ne ""} {
    puts $out_file $line
  }
}

proc row {widths args} {
  set fields {}
  foreach width $widths value $args {
    lappend fields [format "%-${width}s" $value]
  }
  emit [string trimright [join $fields " "]]
}

proc um {dbu_value} {
  global dbu
  return [format "%.1f" [expr {double($dbu_value) / $dbu}]]
}

read_db $::env(GAP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
emit "database $::env(GAP_ODB)"

# SRAMs and gap
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  if {![regexp {^u_bank_(\d+)\.} [$inst getName] -> bank]} {
    puts "FAIL SRAM [$inst getName] has no bank prefix"
    exit 1
  }
  lappend srams $inst
  set is_sram([$inst getId]) 1
  lappend bank_srams($bank) $inst
}
if {[llength $srams] == 0} {
  puts "FAIL no fakeram_256x128 instance in the database"
  exit 1
}
if {![info exists bank_srams(1)] || ![info exists bank_srams(2)]} {
  puts "FAIL bank 1 or bank 2 has no SRAM"
  exit 1
}

set gap_west [[[lindex $bank_srams(1) 0] getBBox] xMax]
set inner_west [lindex $bank_srams(1) 0]
foreach inst $bank_srams(1) {
  if {[[$inst getBBox] xMax] > $gap_west} {
    set gap_west [[$inst getBBox] xMax]
    set inner_west $inst
  }
}
set gap_east [[[lindex $bank_srams(2) 0] getBBox] xMin]
set inner_east [lindex $bank_srams(2) 0]
foreach inst $bank_srams(2) {
  if {[[$inst getBBox] xMin] < $gap_east} {
    set gap_east [[$inst getBBox] xMin]
    set inner_east $inst
  }
}
if {$gap_east <= $gap_west} {
  puts "FAIL bank 2 does not lie east of bank 1"
  exit 1
}
set row_bottom [[[lindex $srams 0] getBBox] yMin]
foreach inst $srams {
  set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
}

emit ""
row {30 10 10 10 10 8} sram_or_region x_min x_max y_min y_max orient
foreach inst [list $inner_west $inner_east] {
  set box [$inst getBBox]
  row {30 10 10 10 10 8} [$inst getName] [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]] [$inst getOrient]
}
row {30 10 10 10 10 8} gap [um $gap_west] [um $gap_east] [um [$core yMin]] [um [$core yMax]] -
row {30 10 10 10 10 8} south_west [um [$core xMin]] [um $gap_west] [um [$core yMin]] [um $row_bottom] -
row {30 10 10 10 10 8} south_east [um $gap_east] [um [$core xMax]] [um [$core yMin]] [um $row_bottom] -

# Inner SRAM pin spans
set pin_groups {rd_out read wd_in write addr_in addr ce_in addr we_in addr clk clock}
emit ""
row {30 8 10 10 10} sram pins pin_x y_min y_max
foreach inst [list $inner_west $inner_east] {
  foreach group {read write addr clock} {
    set y_low ""
    foreach iterm [$inst getITerms] {
      regsub {\[.*} [[$iterm getMTerm] getName] {} base
      if {![dict exists $pin_groups $base] || [dict get $pin_groups $base] ne $group} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$y_low eq ""} {
        set y_low $y
        set y_high $y
      }
      set y_low [expr {min($y_low, $y)}]
      set y_high [expr {max($y_high, $y)}]
      set pin_x $x
    }
    row {30 8 10 10 10} [$inst getName] $group [um $pin_x] [um $y_low] [um $y_high]
    set span_low($group) $y_low
    set span_high($group) $y_high
  }
}

set write_low [expr {($span_low(write) + $span_high(read)) / 2}]
set control_low [expr {($span_low(addr) + $span_high(write)) / 2}]

# Instance units
set buffer_pattern {^(BUF|INV|HB)}
foreach inst [$block getInsts] {
  set id [$inst getId]
  set master [$inst getMaster]
  set master_name [$master getName]
  set box [$inst getBBox]
  set center_x($id) [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y($id) [expr {([$box yMin] + [$box yMax]) / 2}]
  set area($id) [expr {double([$master getWidth]) * [$master getHeight]}]
  set name [$inst getName]
  if {[regexp $buffer_pattern $master_name]} {
    set kind($id) buffer
  } elseif {[string match TAPCELL* $master_name]} {
    set kind($id) physical
  } elseif {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> prefix]} {
    set kind($id) named
    set unit($id) $prefix
  } else {
    set kind($id) logic
  }
}

# Logical nets through buffers
proc find {id} {
  global parent
  while {$parent($id) != $id} {
    set parent($id) $parent($parent($id))
    set id $parent($id)
  }
  return $id
}

set signal_nets {}
foreach net [$block getNets] {
  if {[lsearch {POWER GROUND} [$net getSigType]] >= 0} {
    continue
  }
  set parent([$net getId]) [$net getId]
  set net_name([$net getId]) [$net getName]
  lappend signal_nets $net
}
foreach inst [$block getInsts] {
  if {$kind([$inst getId]) ne "buffer"} {
    continue
  }
  set ids {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [info exists parent([$net getId])]} {
      lappend ids [find [$net getId]]
    }
  }
  foreach id [lrange $ids 1 end] {
    set parent([find $id]) [find [lindex $ids 0]]
  }
}

# Endpoints of each logical net
# Each endpoint is {instance pin x y direction}, with instance 0 for a port.
foreach net $signal_nets {
  set root [find [$net getId]]
  lappend group_nets($root) [$net getId]
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[lsearch {POWER GROUND} [$mterm getSigType]] >= 0} {
      continue
    }
    set inst [$iterm getInst]
    set id [$inst getId]
    if {$kind($id) eq "buffer"} {
      lappend group_buffers($root) $id
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
    } else {
      set x $center_x($id)
      set y $center_y($id)
    }
    lappend group_ends($root) [list $id [$mterm getName] $x $y [$mterm getIoType]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend group_ends($root) [list 0 [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] [$bterm getIoType]]
  }
}

# Units of flat logic
# Flat cells take the majority unit of the cells on their small nets, and the
# rounds repeat until nothing changes. Nets over 48 endpoints (clock, resets,
# scan enable) are left out because they would pull everything to one unit.
foreach root [array names group_ends] {
  if {[llength $group_ends($root)] > 48} {
    continue
  }
  set members {}
  foreach end $group_ends($root) {
    if {[lindex $end 0] != 0} {
      lappend members [lindex $end 0]
    }
  }
  foreach id $members {
    if {$kind($id) eq "logic"} {
      lappend neighbours($id) {*}$members
    }
  }
}
set rounds 0
set changed 1
while {$changed && $rounds < 60} {
  set changed 0
  incr rounds
  foreach id [array names neighbours] {
    if {[info exists unit($id)]} {
      continue
    }
    set tally [dict create]
    foreach other $neighbours($id) {
      if {$other != $id && [info exists unit($other)] && ![info exists is_sram($other)]} {
        dict incr tally $unit($other)
      }
    }
    if {[dict size $tally] == 0} {
      continue
    }
    set best ""
    set best_count 0
    foreach name [lsort [dict keys $tally]] {
      if {[dict get $tally $name] > $best_count} {
        set best $name
        set best_count [dict get $tally $name]
      }
    }
    set unit($id) $best
    set changed 1
  }
}
emit ""
emit "flat logic units settled after $rounds rounds"

proc unit_of {id} {
  global unit
  if {$id == 0} {
    return port
  }
  if {[info exists unit($id)]} {
    return $unit($id)
  }
  return unknown
}

proc side {x} {
  global gap_west gap_east
  if {$x < $gap_west} {
    return west
  }
  if {$x > $gap_east} {
    return east
  }
  return gap
}

# Pins of each instance
foreach inst [$block getInsts] {
  set id [$inst getId]
  set inst_name($id) [$inst getName]
  set sequential($id) [expr {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]}]
}
foreach root [array names group_ends] {
  foreach end $group_ends($root) {
    lassign $end id pin x y direction
    if {$id == 0} {
      continue
    }
    if {$direction eq "OUTPUT"} {
      set driver_of($root) $id
      lappend inst_outputs($id) $root
    } else {
      lappend inst_inputs($id) [list $pin $root]
    }
  }
}

proc sram_roots {pins} {
  global group_ends is_sram
  set roots {}
  foreach root [array names group_ends] {
    foreach end $group_ends($root) {
      lassign $end id pin
      regsub {\[.*} $pin {} base
      if {$id != 0 && [info exists is_sram($id)] && [lsearch $pins $base] >= 0} {
        lappend roots $root
        break
      }
    }
  }
  return $roots
}

# Forward cone to the next registers
proc forward_cone {roots} {
  global group_ends sequential inst_outputs
  set cone [dict create]
  while {[llength $roots] > 0} {
    set root [lindex $roots end]
    set roots [lrange $roots 0 end-1]
    if {[dict exists $cone $root]} {
      continue
    }
    dict set cone $root 1
    foreach end $group_ends($root) {
      lassign $end id pin x y direction
      if {$id != 0 && $direction ne "OUTPUT" && !$sequential($id) && [info exists inst_outputs($id)]} {
        lappend roots {*}$inst_outputs($id)
      }
    }
  }
  return $cone
}

# Backward cone to the previous registers
# Registers whose names match the pattern are passed through from QN to D.
proc backward_cone {roots pass_pattern} {
  global driver_of sequential inst_inputs inst_name
  set cone [dict create]
  while {[llength $roots] > 0} {
    set root [lindex $roots end]
    set roots [lrange $roots 0 end-1]
    if {[dict exists $cone $root]} {
      continue
    }
    dict set cone $root 1
    if {![info exists driver_of($root)] || ![info exists inst_inputs($driver_of($root))]} {
      continue
    }
    set id $driver_of($root)
    set pass [expr {$pass_pattern ne "" && [regexp $pass_pattern $inst_name($id)]}]
    if {$sequential($id) && !$pass} {
      continue
    }
    foreach input $inst_inputs($id) {
      lassign $input pin input_root
      if {!$sequential($id) || $pin eq "D"} {
        lappend roots $input_root
      }
    }
  }
  return $cone
}

# Buses
set read_cone [forward_cone [sram_roots rd_out]]
set write_cone [backward_cone [sram_roots wd_in] {^u_bank_\d+\.(presence_word|tag_word)}]
set address_cone [backward_cone [sram_roots {addr_in ce_in we_in}] {^u_bank_\d+\.}]
set bypass_roots {}
foreach id [array names inst_outputs] {
  if {[regexp {^u_update_queue\.(bypass_|g_macro\\\[\d+\\\]\.(word|any_hit))} $inst_name($id)]} {
    lappend bypass_roots {*}$inst_outputs($id)
  }
}
set bypass_cone [forward_cone $bypass_roots]

# The walker takes its scan word off the same read nets as the way-check. A
# read net counts as scan word when only walker registers lie beyond it.
set walker_roots {}
set reader_roots {}
foreach root [dict keys $read_cone] {
  foreach end $group_ends($root) {
    lassign $end id pin x y direction
    if {$id == 0 || $direction eq "OUTPUT" || !$sequential($id) || [info exists is_sram($id)]} {
      continue
    }
    if {[string match u_walker.* $inst_name($id)]} {
      lappend walker_roots $root
    } else {
      lappend reader_roots $root
    }
  }
}
proc read_reach {roots} {
  global read_cone driver_of sequential inst_inputs
  set reach [dict create]
  while {[llength $roots] > 0} {
    set root [lindex $roots end]
    set roots [lrange $roots 0 end-1]
    if {[dict exists $reach $root] || ![dict exists $read_cone $root]} {
      continue
    }
    dict set reach $root 1
    if {[info exists driver_of($root)] && !$sequential($driver_of($root))} {
      foreach input $inst_inputs($driver_of($root)) {
        lappend roots [lindex $input 1]
      }
    }
  }
  return $reach
}
set walker_reach [read_reach $walker_roots]
set reader_reach [read_reach $reader_roots]

proc bus_of {root} {
  global group_ends read_cone write_cone address_cone bypass_cone walker_reach reader_reach
  set clock 0
  set chain 0
  foreach end $group_ends($root) {
    lassign $end id pin x y direction
    if {$id == 0} {
      if {[lsearch {clk ring_clk} $pin] >= 0} {
        set clock 1
      }
      if {[regexp {^scan_(in|out|en)} $pin]} {
        set chain 1
      }
    } elseif {[lsearch {CLK GCLK clk} $pin] >= 0} {
      set clock 1
    } elseif {[lsearch {SI SE} $pin] >= 0} {
      set chain 1
    }
  }
  if {$clock} {
    return clock
  }
  if {[dict exists $read_cone $root]} {
    if {[dict exists $walker_reach $root] && ![dict exists $reader_reach $root]} {
      return scan_word
    }
    return read
  }
  if {[dict exists $write_cone $root]} {
    return write
  }
  if {[dict exists $address_cone $root]} {
    return address_control
  }
  if {[dict exists $bypass_cone $root]} {
    return bypass
  }
  if {$chain} {
    return scan_chain
  }
  return other
}

# Edge crossings
set buses {read scan_word write address_control bypass clock scan_chain other}
set crossing_roots {}
foreach root [array names group_ends] {
  set x_values {}
  foreach end $group_ends($root) {
    lappend x_values [lindex $end 2]
  }
  if {[info exists group_buffers($root)]} {
    foreach id $group_buffers($root) {
      lappend x_values $center_x($id)
    }
  }
  if {[llength $x_values] < 2} {
    continue
  }
  set x_low [tcl::mathfunc::min {*}$x_values]
  set x_high [tcl::mathfunc::max {*}$x_values]
  set edges {}
  if {$x_low < $gap_west && $x_high > $gap_west} {
    lappend edges west
  }
  if {$x_low < $gap_east && $x_high > $gap_east} {
    lappend edges east
  }
  if {[llength $edges] == 0} {
    continue
  }
  set bus($root) [bus_of $root]
  set net_edges($root) $edges
  lappend crossing_roots $root

  # Route out of the gap
  # A crossing leaves through the south band when every endpoint and buffer on
  # that side sits below the macro row.
  foreach edge $edges {
    set north 0
    set south 0
    set points {}
    foreach end $group_ends($root) {
      lappend points [lrange $end 2 3]
    }
    if {[info exists group_buffers($root)]} {
      foreach id $group_buffers($root) {
        lappend points [list $center_x($id) $center_y($id)]
      }
    }
    foreach point $points {
      lassign $point x y
      if {[side $x] ne $edge} {
        continue
      }
      if {$y < $row_bottom} {
        incr south
      } else {
        incr north
      }
    }
    if {$north > 0} {
      set route($root,$edge) row
    } else {
      set route($root,$edge) south
    }
  }
}

# Crossings by bus
foreach edge {west east} {
  foreach name $buses {
    set count($edge,$name,row) 0
    set count($edge,$name,south) 0
  }
}
foreach root $crossing_roots {
  foreach edge $net_edges($root) {
    incr count($edge,$bus($root),$route($root,$edge))
  }
}
emit ""
row {16 10 10 10 10 10 10} bus west_row west_south west_all east_row east_south east_all
set total(west) 0
set total(east) 0
set total(west,south) 0
set total(east,south) 0
foreach name $buses {
  set fields {}
  foreach edge {west east} {
    set all [expr {$count($edge,$name,row) + $count($edge,$name,south)}]
    lappend fields $count($edge,$name,row) $count($edge,$name,south) $all
    incr total($edge) $all
    incr total($edge,south) $count($edge,$name,south)
  }
  row {16 10 10 10 10 10 10} $name {*}$fields
}
row {16 10 10 10 10 10 10} total [expr {$total(west) - $total(west,south)}] $total(west,south) $total(west) \
  [expr {$total(east) - $total(east,south)}] $total(east,south) $total(east)

# Crossings by unit
# The key is the driver's unit, then the units of the loads.
foreach root $crossing_roots {
  set driver unknown
  set loads {}
  foreach end $group_ends($root) {
    lassign $end id pin x y direction
    if {($id == 0 && $direction eq "INPUT") || ($id != 0 && $direction eq "OUTPUT")} {
      set driver [unit_of $id]
    } else {
      lappend loads [unit_of $id]
    }
  }
  set key "$bus($root)|$driver > [join [lsort -unique $loads] +]"
  set unit_key($root) $key
  foreach edge $net_edges($root) {
    if {![info exists unit_count($edge,$key)]} {
      set unit_count(west,$key) 0
      set unit_count(east,$key) 0
    }
    incr unit_count($edge,$key)
    set unit_bus($key) $bus($root)
  }
}
set keys [lsort -unique [lmap entry [array names unit_count] {join [lrange [split $entry ,] 1 end] ,}]]
set keys [lsort -command {apply {{a b} {
  global unit_count
  expr {($unit_count(west,$b) + $unit_count(east,$b)) - ($unit_count(west,$a) + $unit_count(east,$a))}
}}} $keys]
emit ""
row {64 16 8 8} driver_and_load_units bus west east
set shown 0
set rest(west) 0
set rest(east) 0
foreach key $keys {
  if {$shown < 25} {
    row {64 16 8 8} [lindex [split $key |] 1] $unit_bus($key) $unit_count(west,$key) $unit_count(east,$key)
    incr shown
  } else {
    incr rest(west) $unit_count(west,$key)
    incr rest(east) $unit_count(east,$key)
  }
}
row {64 16 8 8} "[expr {[llength $keys] - $shown}] further unit pairs" - $rest(west) $rest(east)

# Crossings at each SRAM
# Counts are per SRAM and bus for the nets that cross an edge and end on that
# SRAM, so nets to an outer SRAM pass over or around the inner one.
foreach root $crossing_roots {
  foreach end $group_ends($root) {
    lassign $end id pin x y direction
    if {$id == 0 || ![info exists is_sram($id)]} {
      continue
    }
    regsub {\[.*} $pin {} base
    set group [dict get $pin_groups $base]
    set key "$id,$group"
    if {![info exists sram_nets($key)]} {
      set sram_nets($key) {}
      set sram_y_low($key) $y
      set sram_y_high($key) $y
    }
    lappend sram_nets($key) $root
    set sram_y_low($key) [expr {min($sram_y_low($key), $y)}]
    set sram_y_high($key) [expr {max($sram_y_high($key), $y)}]
  }
}
emit ""
row {36 8 8 10 10 10 8 8} sram pins pin_x y_min y_max crossing west east
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams] {
  set id [$inst getId]
  foreach group {read write addr clock} {
    set key "$id,$group"
    if {![info exists sram_nets($key)]} {
      continue
    }
    set nets [lsort -unique $sram_nets($key)]
    set west 0
    set east 0
    foreach root $nets {
      if {[lsearch $net_edges($root) west] >= 0} {
        incr west
      }
      if {[lsearch $net_edges($root) east] >= 0} {
        incr east
      }
    }
    set pin_iterm [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
      regsub {\[.*} [[$iterm getMTerm] getName] {} base
      if {[dict exists $pin_groups $base] && [dict get $pin_groups $base] eq $group} {
        set pin_iterm $iterm
        break
      }
    }
    lassign [$pin_iterm getAvgXY] found pin_x pin_y
    row {36 8 8 10 10 10 8 8} [$inst getName] $group [um $pin_x] [um $sram_y_low($key)] [um $sram_y_high($key)] \
      [llength $nets] $west $east
  }
}

# Crossings over the inner SRAMs
# A net passes over the inner SRAM of its side when it has an endpoint in the
# macro row beyond that SRAM's far edge. The endpoint beyond it nearest the gap
# gives the rows (read, write or control pin span of the inner SRAM) where the
# wire is expected to pass.
set west_far [[$inner_west getBBox] xMin]
set east_far [[$inner_east getBBox] xMax]
set bands {read write control}
foreach edge {west east} {
  foreach name $buses {
    set inner_only($edge,$name) 0
    foreach band $bands {
      set over($edge,$name,$band) 0
    }
  }
}
foreach root $crossing_roots {
  foreach edge $net_edges($root) {
    set nearest ""
    set inner 0
    foreach end $group_ends($root) {
      lassign $end id pin x y direction
      if {$y < $row_bottom} {
        continue
      }
      if {($edge eq "west" && $x < $west_far) || ($edge eq "east" && $x > $east_far)} {
        if {$nearest eq "" || abs($x - $gap_west) < abs([lindex $nearest 0] - $gap_west) && $edge eq "west"
            || abs($x - $gap_east) < abs([lindex $nearest 0] - $gap_east) && $edge eq "east"} {
          set nearest [list $x $y]
        }
      } elseif {[side $x] eq $edge} {
        set inner 1
      }
    }
    if {$nearest ne ""} {
      set y [lindex $nearest 1]
      if {$y < $write_low} {
        set band read
      } elseif {$y < $control_low} {
        set band write
      } else {
        set band control
      }
      incr over($edge,$bus($root),$band)
    } elseif {$inner} {
      incr inner_only($edge,$bus($root))
    }
  }
}
emit ""
row {16 10 10 10 10 10 10 10 10} bus west_read west_write west_ctl west_inner east_read east_write east_ctl east_inner
foreach name $buses {
  set fields {}
  foreach edge {west east} {
    foreach band $bands {
      lappend fields $over($edge,$name,$band)
    }
    lappend fields $inner_only($edge,$name)
  }
  row {16 10 10 10 10 10 10 10 10} $name {*}$fields
}

# Cells by region
set regions {gap south_west south_east}
set region_area(gap) [expr {double($gap_east - $gap_west) * ([$core yMax] - [$core yMin])}]
set region_area(south_west) [expr {double($gap_west - [$core xMin]) * ($row_bottom - [$core yMin])}]
set region_area(south_east) [expr {double([$core xMax] - $gap_east) * ($row_bottom - [$core yMin])}]
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set place [side $center_x($id)]
  if {$place ne "gap"} {
    if {$center_y($id) >= $row_bottom} {
      continue
    }
    set place south_$place
  }
  switch $kind($id) {
    buffer {set label buffers}
    physical {set label tap_cells}
    named {set label $unit($id)}
    default {
      if {[info exists unit($id)]} {
        set label "$unit($id) logic"
      } else {
        set label "unknown logic"
      }
    }
  }
  if {![info exists cell_count($place,$label)]} {
    set cell_count($place,$label) 0
    set cell_area($place,$label) 0.0
  }
  incr cell_count($place,$label)
  set cell_area($place,$label) [expr {$cell_area($place,$label) + $area($id)}]
}
emit ""
row {12 28 8 12 8} region cells_of count area_um2 share
foreach place $regions {
  set labels {}
  foreach entry [array names cell_count $place,*] {
    lappend labels [string range $entry [string length $place,] end]
  }
  set used 0.0
  foreach label [lsort $labels] {
    set used [expr {$used + $cell_area($place,$label)}]
    row {12 28 8 12 8} $place $label $cell_count($place,$label) [format "%.1f" [expr {$cell_area($place,$label) / $dbu / $dbu}]] \
      [format "%.1f%%" [expr {100.0 * $cell_area($place,$label) / $region_area($place)}]]
  }
  set utilization($place) [expr {100.0 * $used / $region_area($place)}]
  row {12 28 8 12 8} $place all [tcl::mathop::+ 0 {*}[lmap label $labels {set cell_count($place,$label)}]] \
    [format "%.1f" [expr {$used / $dbu / $dbu}]] [format "%.1f%%" $utilization($place)]
}

# Unclassified crossings
# A crossing is unclassified when it has no bus and some endpoint has no unit.
set unclassified {}
foreach root $crossing_roots {
  if {$bus($root) eq "other" && [string match *unknown* $unit_key($root)]} {
    lappend unclassified $root
  }
}
set crossing_count [llength $crossing_roots]
set share [expr {$crossing_count ? double([llength $unclassified]) / $crossing_count : 0.0}]
if {$share > $unclassified_limit} {
  emit ""
  row {40 40} unclassified_net units
  foreach root $unclassified {
    row {40 40} $net_name($root) $unit_key($root)
  }
}

emit ""
emit [format "total: %d logical nets cross, %d at the west edge (%d through the south band), %d at the east edge (%d through the south band), %d unclassified (%.1f%%), gap utilization %.1f%%, south_west %.1f%%, south_east %.1f%%" \
  $crossing_count $total(west) $total(west,south) $total(east) $total(east,south) [llength $unclassified] [expr {100.0 * $share}] \
  $utilization(gap) $utilization(south_west) $utilization(south_east)]
if {$out_file ne ""} {
  close $out_file
}
if {$share > $unclassified_limit} {
  puts "FAIL [llength $unclassified] of $crossing_count crossing nets unclassified, over [expr {100.0 * $unclassified_limit}]%"
  exit 1
}
