# Delay-cell chains for hold endpoints that repair_timing -hold leaves.
#
# The resizer's hold repair leaves a few scan inputs that it cannot mend: in
# run R1 one stayed at -72.6 ps through all 1,765 endpoints of the pass, and
# on the frozen RTL's tree one at -27.2 ps through 2,728.
# sf_hold_chains puts HB1xp67 cells one at a time ahead of each endpoint
# whose hold slack is below the margin at any corner of the session (the
# flow's sessions hold SS, TT and FF, flow/config.mk), and at most max_chain
# cells an endpoint. A cell goes ahead of the endpoint itself while its
# setup slack at every corner stays above 40 ps (one HB1xp67 into 0.7 fF
# takes 13 to 14 ps in the FF Liberty and 26 to 29 ps in the SS one). Where
# it does not, the cell goes ahead of the input pin nearest to the endpoint
# on its shortest path whose setup paths all keep 40 ps: the short branch is
# delayed and the long one is left alone. R23's routed R4-to-R5 words were
# short through the operation register's branch and long through another
# input of the same gate. It returns the number of cells put and the
# endpoints still negative. The caller legalizes the placement afterwards.
#
# Every search here runs over all the session's corners and takes the worst.
# The SRAM model has one typical view, so its clock-to-output is the same at
# every corner, while the clock to the registers that it feeds arrives
# latest at SS: those paths have their least hold slack at SS, the
# registers' own paths theirs at FF.
#
# The margin is given to the search in the session's time unit (ps with the
# ASAP7 Liberty).

proc sf_hold_slack {pin} {
  set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
  expr { $path eq "" ? 1e6 : [$path slack] * 1e12 }
}

proc sf_setup_slack {pin} {
  set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
  expr { $path eq "" ? 1e6 : [$path slack] * 1e12 }
}

proc sf_setup_slack_through {pin} {
  set path [lindex [find_timing_paths -path_delay max -through $pin] 0]
  expr { $path eq "" ? 1e6 : [$path slack] * 1e12 }
}

# The pin ahead of which the next delay cell goes for a short endpoint, or
# "" where no pin on its shortest path has the setup slack
proc sf_hold_insert_pin {endpoint} {
  if { [sf_setup_slack $endpoint] > 40 } {
    return $endpoint
  }
  set path [lindex [find_timing_paths -path_delay min -to $endpoint] 0]
  if { $path eq "" } {
    return ""
  }
  set pins {}
  foreach point [get_property $path points] {
    lappend pins [get_property $point pin]
  }
  # From the endpoint back to the startpoint's output, input pins on
  # signal nets alone
  foreach pin [lreverse [lrange $pins 1 end-1]] {
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL" } {
      continue
    }
    if { [sf_setup_slack_through $pin] > 40 } {
      return $pin
    }
  }
  return ""
}

proc sf_hold_chains {margin max_chain prefix} {
  # Path objects do not outlive the next search, so the endpoint pins are
  # taken first.
  set short {}
  foreach path [find_timing_paths -path_delay min \
      -slack_max [sta::time_sta_ui [expr { $margin * 1e-12 }]] \
      -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend short [$path pin]
  }
  puts "hold chains: [llength $short] endpoints below the $margin ps margin"
  set put 0
  set left {}
  foreach pin $short {
    set count 0
    while { $count < $max_chain && [sf_hold_slack $pin] < $margin } {
      set load [sf_hold_insert_pin $pin]
      if { $load eq "" } {
        break
      }
      incr count
      incr put
      insert_buffer -load_pins $load -buffer_cell HB1xp67_ASAP7_75t_R \
        -buffer_name ${prefix}_$put -net_name ${prefix}_net_$put
    }
    if { [sf_hold_slack $pin] < 0 } {
      lappend left [get_full_name $pin]
    }
  }
  puts "hold chains: $put delay cells put, [llength $left] endpoints still negative"
  foreach pin [lrange $left 0 19] {
    puts "  $pin"
  }
  return [list $put $left]
}

# Hold at each corner of the session: worst slack and endpoints below 0 ps,
# printed with a tag, and the endpoint pins below 0 ps at any corner
# returned. A corner with no hold path at all is an error, never a pass.
proc sf_hold_read {tag} {
  foreach corner $::env(CORNERS) {
    set worst [lindex [find_timing_paths -path_delay min -scenes $corner] 0]
    if {$worst eq ""} {
      utl::error FLW 990 "$tag: no hold path at corner $corner"
    }
    set wns [expr {[$worst slack] * 1e12}]
    set count [llength [find_timing_paths -path_delay min -scenes $corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
    utl::info FLW 991 [format "%s: hold at %s worst %.1f ps, %d endpoints below 0 ps" $tag $corner $wns $count]
  }
  set negative {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend negative [$path pin]
  }
  utl::info FLW 992 "$tag: [llength [lsort -unique $negative]] endpoints below 0 ps at some corner"
  return [lsort -unique $negative]
}
