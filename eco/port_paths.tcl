# Slack and pin-to-register distance of the lookup and probe ports

# The cells and nets from a port to its registers, through at most depth
# cells (port buffer, hold cells, the one gate that the floorplan allows
# and the ECO's repeaters): a dict of registers, cells and nets
proc port_cone {net direction depth} {
  set cone [dict create registers {} cells {} nets [list $net]]
  foreach iterm [$net getITerms] {
    if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      dict lappend cone registers $inst
      continue
    }
    if {$depth == 0} {
      continue
    }
    dict lappend cone cells $inst
    foreach other [$inst getITerms] {
      set next [$other getNet]
      if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} {
        continue
      }
      if {$direction eq "in" ? [$other isOutputSignal] : [$other isInputSignal]} {
        dict for {key items} [port_cone $next $direction [expr {$depth - 1}]] {
          dict lappend cone $key {*}$items
        }
      }
    }
  }
  dict for {key items} $cone {
    dict set cone $key [lsort -unique $items]
  }
  return $cone
}

# Longest Manhattan distance in um from the pin to one of its registers
proc port_register_distance {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
  set longest 0
  foreach inst [dict get [port_cone [$bterm getNet] $direction 8] registers] {
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    set longest [expr {max($longest, abs($x - $pin_x) + abs($y - $pin_y))}]
  }
  return [ord::dbu_to_microns $longest]
}

# Worst slack in ps and failing endpoints of the paths through some ports
proc port_slack {ports direction delay corner} {
  set through [expr {$direction eq "in" ? "-from" : "-to"}]
  set paths [find_timing_paths $through $ports -path_delay $delay -scenes $corner \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  set failing 0
  foreach path $paths {
    set slack [expr {[$path slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr failing
    }
  }
  if {$worst eq ""} {
    return [list none 0]
  }
  return [list [format %.1f $worst] $failing]
}

set port_groups {
  lookup in {lookup_req_valid lookup_req_data[*]}
  lookup out {lookup_req_ready lookup_rsp_valid lookup_rsp_data[*]}
  probe in {probe_req_credit probe_rsp_valid probe_rsp_data[*]}
  probe out {probe_req_valid probe_req_data[*]}
}

proc port_paths_report {title} {
  puts "Port paths, $title"
  puts [format "%-9s %-4s %5s %12s %8s %12s %8s %12s" interface dir ports \
    "setup SS ps" failing "hold FF ps" failing "distance um"]
  foreach {interface direction patterns} $::port_groups {
    set ports [get_ports $patterns]
    lassign [port_slack $ports $direction max slow] setup setup_failing
    lassign [port_slack $ports $direction min fast] hold hold_failing
    set longest 0.0
    foreach port $ports {
      set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
      set longest [expr {max($longest, [port_register_distance $bterm])}]
    }
    puts [format "%-9s %-4s %5d %12s %8d %12s %8d %12.1f" $interface $direction [llength $ports] \
      $setup $setup_failing $hold $hold_failing $longest]
  }
}
