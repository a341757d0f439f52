# Delay-cell chains for hold endpoints that repair_timing -hold leaves.
#
# The resizer's hold repair leaves a few scan inputs that it cannot mend: in
# run R1 one stayed at -72.6 ps through all 1,765 endpoints of the pass, and
# on the frozen RTL's tree one at -27.2 ps through 2,728.
# sf_hold_chains puts HB1xp67 cells one at a time ahead of each endpoint
# whose hold slack at the fast corner is below the margin, as long as its
# setup slack at the slow corner stays above 40 ps (one HB1xp67 into 0.7 fF
# takes 13 to 14 ps in the FF Liberty and 26 to 29 ps in the SS one), and at
# most max_chain cells an endpoint. It returns the number of cells put and the endpoints
# still negative. The caller legalizes the placement afterwards.

proc sf_hold_slack {pin} {
  set path [lindex [find_timing_paths -path_delay min -scenes fast -to $pin] 0]
  expr { $path eq "" ? 1e6 : [$path slack] * 1e12 }
}

proc sf_setup_slack {pin} {
  set path [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0]
  expr { $path eq "" ? 1e6 : [$path slack] * 1e12 }
}

proc sf_hold_chains {margin max_chain prefix} {
  # Path objects do not outlive the next search, so the endpoint pins are
  # taken first.
  set short {}
  foreach path [find_timing_paths -path_delay min -scenes fast \
      -slack_max [expr { $margin * 1e-12 }] \
      -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend short [$path pin]
  }
  puts "hold chains: [llength $short] endpoints below the $margin ps margin"
  set put 0
  set left {}
  foreach pin $short {
    set count 0
    while { $count < $max_chain && [sf_hold_slack $pin] < $margin
            && [sf_setup_slack $pin] > 40 } {
      incr count
      incr put
      insert_buffer -load_pins $pin -buffer_cell HB1xp67_ASAP7_75t_R \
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
