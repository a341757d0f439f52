# Clock tree skew, insertion delay, and the SRAM paths that the SRAM clock
# branches protect

# Limits in ps
# clk skew: about 6% of the 943 ps period, which the 28 ps setup uncertainty and repair margin absorb
set clk_skew_limit 60.0
# clk insertion: with 5% OCV each way, 400 ps costs up to 40 ps on paths that share little of the tree
set clk_insertion_limit 400.0
# ring_clk skew: the 10 ns ring clock has setup slack to spare, and hold repair covers the rest
set ring_clk_skew_limit 150.0
# Clock gates: the net at a gate's clock pin, original gate or clone, spans
# at most 60 um with its driver, the widest clock net that the flow leaves
# unsplit (flow/post_cts.tcl); a gate on a wider net hangs far out on a slow
# leaf
set gate_net_limit 60.0
# SRAM paths: the branches' lead is a means, so what is judged is what it
# protects, hold at every SRAM input and setup into the SRAMs and out of
# them to R3, none below 0 ps at the corner run
set sram_slack_min 0.0

set failures 0
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

proc finish {} {
  global failures
  if {$failures} {
    puts "check_clock: FAIL ($failures)"
    exit 1
  }
  puts "check_clock: pass"
  exit 0
}

# Design and corner
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
foreach name {LIB_FILES FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
    finish
  }
}
# The database is read here unless the caller has loaded one already.
if {[ord::get_db_block] eq "NULL"} {
  if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
    fail "no database to read (CHECK_ODB)"
    finish
  }
  read_db $::env(CHECK_ODB)
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# Timing
set ::clock_tree_built 1
read_sdc flow/sf_slice.func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "SPEF $::env(CHECK_SPEF)"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global routing"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}
report_worst_slack -max
puts "corner $corner, parasitics from $parasitics"

# Late latency of the rising clock edge at a pin, in ps, or empty when the
# clock does not reach the pin through a propagated tree. Every path at the
# pin is looked at, because the worst arrival there can belong to the falling
# edge, half a period later.
proc latency {pin clock} {
  set edge [[sta::find_clock $clock] time rise]
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name mark kind]} {
      continue
    }
    if {$name eq $clock && $mark eq "^" && $kind eq "prop"} {
      set time [expr {([$path arrival] - $edge) * 1e12}]
      if {$found eq "" || $time > $found} {
        set found $time
      }
    }
  }
  $paths finish
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

# Register latencies
set summary [dict create]
foreach clock {clk ring_clk} {
  set values {}
  set missing 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[$pin instance] cell] name] in $macro_masters} {
      continue
    }
    set time [latency $pin $clock]
    if {$time eq ""} {
      incr missing
    } else {
      lappend values $time
    }
  }
  if {$missing} {
    fail "$clock: no propagated clock arrival at $missing register clock pins"
  }
  if {[llength $values]} {
    dict set summary $clock [list [llength $values] [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
  }
}

# Launch to capture skew over timed paths, less the clock uncertainty
set path_skew [dict create]
foreach check {setup hold} {
  sta::redirect_string_begin
  report_clock_skew -$check
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    regexp {^Clock (\S+)} $line -> clock
    regexp {^\s*(\S+) clock uncertainty} $line -> uncertainty
    if {[regexp "^\\s*(\\S+) $check skew" $line -> skew]} {
      dict set path_skew $clock $check [format %.1f [expr {$skew - $uncertainty}]]
    }
  }
}

puts ""
puts [format "%-9s %9s %8s %8s %8s %8s %11s %10s" clock registers min mean max skew "setup skew" "hold skew"]
foreach clock {clk ring_clk} {
  set columns {}
  foreach check {setup hold} {
    lappend columns [expr {[dict exists $path_skew $clock $check] ? [dict get $path_skew $clock $check] : "-"}]
  }
  if {[dict exists $summary $clock]} {
    lassign [dict get $summary $clock] count low average high
    puts [format "%-9s %9d %8.1f %8.1f %8.1f %8.1f %11s %10s" $clock $count $low $average $high [expr {$high - $low}] {*}$columns]
  } else {
    puts [format "%-9s %9d %8s %8s %8s %8s %11s %10s" $clock 0 - - - - {*}$columns]
  }
}

# SRAM clock lead over the registers that drive each SRAM's inputs
puts ""
puts [format "%-40s %8s %10s %8s %7s" sram arrival registers drivers lead]
set leads {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set label [string map {\\ {}} $name]
  set clock_pin [get_pins -quiet $name/clk]
  set arrival [expr {[llength $clock_pin] ? [latency $clock_pin clk] : ""}]
  set inputs [get_pins -quiet "$name/addr_in* $name/wd_in* $name/we_in $name/ce_in"]
  set drivers {}
  set missing 0
  if {[llength $inputs]} {
    foreach start [get_fanin -to $inputs -flat -startpoints_only] {
      if {![get_property $start is_register_clock]} {
        continue
      }
      set time [latency $start clk]
      if {$time eq ""} {
        incr missing
      } else {
        lappend drivers $time
      }
    }
  }
  if {$arrival eq ""} {
    set problem "no clk arrival at its clock pin"
  } elseif {![llength $drivers]} {
    set problem "no input register with a clk arrival"
  } elseif {$missing} {
    set problem "no clk arrival at $missing of its input registers"
  } else {
    set problem ""
  }
  if {$problem ne ""} {
    puts [format "%-40s %8s %10s %8d %7s" $label - - [llength $drivers] -]
    fail "SRAM lead $label: $problem"
    continue
  }
  set lead [expr {[mean $drivers] - $arrival}]
  lappend leads $label $lead
  puts [format "%-40s %8.1f %10.1f %8d %7.1f" $label $arrival [mean $drivers] [llength $drivers] $lead]
}

# Hold at the SRAM inputs, setup into them (the bank registers' writes and
# addresses) and setup from their outputs (R2 to R3), worst of each
set sram_inputs {}
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set name [$inst getName]
    foreach pin [get_pins -quiet "$name/addr_in* $name/wd_in* $name/we_in $name/ce_in"] {
      lappend sram_inputs $pin
    }
    lappend sram_clocks {*}[get_pins -quiet $name/clk]
  }
}
puts ""
set sram_checks [list \
  "SRAM input hold" min [list -to $sram_inputs] \
  "SRAM input setup" max [list -to $sram_inputs] \
  "SRAM output setup" max [list -from $sram_clocks]]
foreach {what delay selection} $sram_checks {
  set path [expr {[llength $sram_inputs] ? [lindex [find_timing_paths -path_delay $delay {*}$selection] 0] : ""}]
  if {$path eq ""} {
    fail "$what: no timed path"
    continue
  }
  set slack [expr {[$path slack] * 1e12}]
  set text [format "%s at %s: worst %.1f ps at %s" $what $corner $slack [get_full_name [$path pin]]]
  if {$slack < $sram_slack_min} {
    fail $text
  } else {
    puts "pass $text"
  }
}
set hold_cells 0
set chain_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match hold* $name]} {
    incr hold_cells
  } elseif {[string match *_hold_* $name]} {
    incr chain_cells
  }
}
puts "hold cells: $hold_cells from the resizer's hold repair (hold*), $chain_cells in delay-cell chains (*_hold_*)"

# The net at each clock gate's clock pin: width or height of the box of its
# pins
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set gates 0
set wide {}
set worst_gate ""
set worst_span -1
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set name [string map {\\ {}} [$inst getName]]
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    fail "clock gate $name: no net at its clock pin"
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span > $worst_span} {
    set worst_span $span
    set worst_gate $name
  }
  if {$span > $gate_net_limit} {
    lappend wide [format "%s on %s, %.1f um with %d pins" $name [string map {\\ {}} [$net getName]] $span [llength $xs]]
  }
}
if {!$gates} {
  fail "clock gates: no clock gate in the design"
} elseif {[llength $wide]} {
  foreach line $wide {
    puts "  wide gate net: $line"
  }
  fail [format "clock gates: %d of %d on a clock net over %.0f um, worst %.1f um at %s" \
    [llength $wide] $gates $gate_net_limit $worst_span $worst_gate]
} else {
  puts [format "pass clock gates: %d gates on clock nets within %.0f um, worst %.1f um at %s" \
    $gates $gate_net_limit $worst_span $worst_gate]
}

# Limits
puts ""
set limits [list \
  clk skew $clk_skew_limit \
  clk insertion $clk_insertion_limit \
  ring_clk skew $ring_clk_skew_limit]
foreach {clock measure limit} $limits {
  if {![dict exists $summary $clock]} {
    fail "$clock $measure: no register clock pin with a propagated arrival"
    continue
  }
  lassign [dict get $summary $clock] count low average high
  set value [expr {$measure eq "skew" ? $high - $low : $high}]
  if {$value > $limit} {
    fail [format "%s %s %.1f ps is over the %.0f ps limit" $clock $measure $value $limit]
  } else {
    puts [format "pass %s %s %.1f ps is within the %.0f ps limit" $clock $measure $value $limit]
  }
}
if {![dict size $leads]} {
  fail "SRAM lead: no SRAM lead could be measured"
} else {
  puts [format "SRAM lead %d SRAMs from %.1f to %.1f ps (reported, not judged)" [dict size $leads] \
    [tcl::mathfunc::min {*}[dict values $leads]] [tcl::mathfunc::max {*}[dict values $leads]]]
}

finish
