# Delay-cell chains for hold endpoints that repair_timing -hold leaves.
#
# The resizer's hold repair leaves a few scan inputs that it cannot mend: in
# run R1 one stayed at -72.6 ps through all 1,765 endpoints of the pass, and
# on the frozen RTL's tree one at -27.2 ps through 2,728.
# sf_hold_chains puts HB1xp67 cells one at a time ahead of each endpoint
# whose hold slack at the fast corner is below the margin, and at most
# max_chain cells an endpoint. A cell goes ahead of the endpoint itself
# while its setup slack at the slow corner stays above 40 ps (one HB1xp67
# into 0.7 fF takes 13 to 14 ps in the FF Liberty and 26 to 29 ps in the SS
# one). Where it does not, the cell goes ahead of the input pin nearest to
# the endpoint on its shortest path whose setup paths all keep 40 ps: the
# short branch is delayed and the long one is left alone. R23's routed
# R4-to-R5 words were short through the operation register's branch and
# long through another input of the same gate. It returns the number of
# cells put and the endpoints still negative. The caller legalizes the
# placement afterwards.
#
# The margin is given to the search in the session's time unit (ps with the
# ASAP7 Liberty). Up to commit 4efc41c it was given in seconds, which the
# search read as 0 ps: only endpoints already negative were chained, and
# those within the margin were left (82 endpoints below 0 ps and 239 below
# 5 ps at FF on R23's routed database).

proc sf_hold_slack {pin} {
  set path [lindex [find_timing_paths -path_delay min -scenes fast -to $pin] 0]
  expr { $path eq "" ? 1e6 : [$path slack] * 1e12 }
}

proc sf_setup_slack {pin} {
  set path [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0]
  expr { $path eq "" ? 1e6 : [$path slack] * 1e12 }
}

proc sf_setup_slack_through {pin} {
  set path [lindex [find_timing_paths -path_delay max -scenes slow -through $pin] 0]
  expr { $path eq "" ? 1e6 : [$path slack] * 1e12 }
}

# The pin ahead of which the next delay cell goes for a short endpoint, or
# "" where no pin on its shortest path has the setup slack
proc sf_hold_insert_pin {endpoint} {
  if { [sf_setup_slack $endpoint] > 40 } {
    return $endpoint
  }
  set path [lindex [find_timing_paths -path_delay min -scenes fast -to $endpoint] 0]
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
  foreach path [find_timing_paths -path_delay min -scenes fast \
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
