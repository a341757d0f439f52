# Setup repair by threshold-voltage swap on the routed database: the swaps
#
# Reads the routed, filled database after the hold repair (5_4_hold.odb,
# flow/hold_eco.tcl), extracts it, and finds the Vt swaps that repair
# setup, with clock nets, the cells on them,
# registers, clock gates and macros untouched. ASAP7's R, L and SL cells of
# one function and drive share their footprint and pin shapes (the kit's
# LEF), so a swap keeps every place and every wire. The resizer drops the
# wires of the nets that it touches on a routed database (83 nets in probe
# V1), so this session writes only the list of swaps (5_4_vt_swaps.tsv)
# and the SDC; flow/vt_apply.tcl makes them on the routed database in a
# session of its own and writes 5_4_vt.odb.
#
# Reason: on R21 the routed setup at SS missed by 52.1 ps on 40 endpoints
# (SO21). On a copy of R21 this stage swapped 43 cells, and the sign-off
# command read +1.2 ps there (run V2).

# Stage files: the frozen flow's unless set. The I/O ECO runs this stage
# on its own route (VT_INPUT, VT_SDC and VT_OUTPUT from eco/eco.mk).
set vt_input [expr {[info exists ::env(VT_INPUT)] ? $::env(VT_INPUT) : "5_4_hold.odb"}]
set vt_sdc [expr {[info exists ::env(VT_SDC)] ? $::env(VT_SDC) : "5_4_hold.sdc"}]
set vt_output [expr {[info exists ::env(VT_OUTPUT)] ? $::env(VT_OUTPUT) : "5_4_vt"}]

source $::env(SCRIPTS_DIR)/load.tcl
load_design $vt_input $vt_sdc
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
source $::env(SF_SDC_FILE)
set_propagated_clock [all_clocks]

source flow/extract_routed.tcl
sf_extract_routed $vt_output

set block [ord::get_db_block]

# The resizer's database callbacks reach the global router, which needs
# its incremental state on a routed database (without it the resizer
# stopped with a segmentation fault in GlobalRouter::addDirtyNet). The
# fillers go too; this session writes no database.
remove_fillers
global_route -start_incremental

set before [dict create]
set frozen_dont_touch {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getMaster]
  if {[$inst isDoNotTouch]} {
    lappend frozen_dont_touch $inst
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend frozen_dont_touch $net
  }
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {DFF|^SDF|^ICG|^DHL|^DLL} [$master getName]]} {
    $inst setDoNotTouch 1
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      $inst setDoNotTouch 1
      break
    }
  }
}

set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells {*DFF* SDF* DHL* DLL* ICG*}]
log_cmd repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_buffering \
  -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach object $frozen_dont_touch {
  $object setDoNotTouch 1
}

# Every change must be a swap of the same footprint. The resizer's Vt move
# can also size a cell up (INVx1 R to INVx2 SL on the I/O ECO's route):
# such a cell takes the new Vt at its old size, or its old master where
# that does not exist.
set db [ord::get_db]
set swaps [open $::env(RESULTS_DIR)/${vt_output}_swaps.tsv w]
puts $swaps "# instance\tfrozen master\tswapped master (flow/vt_swap.tcl)"
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 970 "The swap stage added $name"
  }
  set was [dict get $before $name]
  set now [$inst getMaster]
  if {[$was getName] eq [$now getName]} {
    continue
  }
  if {[$was getWidth] != [$now getWidth] || [$was getHeight] != [$now getHeight]} {
    regexp {_ASAP7_75t_[A-Z]+$} [$now getName] flavor
    set same_size [$db findMaster [regsub {_ASAP7_75t_[A-Z]+$} [$was getName] $flavor]]
    if {$same_size eq "NULL" || $same_size eq $was
        || [$same_size getWidth] != [$was getWidth] || [$same_size getHeight] != [$was getHeight]} {
      set same_size $was
    }
    utl::info FLW 971 "$name went from [$was getName] to [$now getName], another footprint: [$same_size getName] instead"
    $inst swapMaster $same_size
    set now $same_size
    if {$now eq $was} {
      continue
    }
  }
  puts $swaps "$name\t[$was getName]\t[$now getName]"
  incr swapped
}
close $swaps
if {[llength [$block getInsts]] != [dict size $before]} {
  utl::error FLW 972 "The swap stage removed cells"
}
utl::info FLW 973 "Vt swaps: $swapped cells"
puts "After the swaps, swapped nets estimated:"
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_sdc $::env(RESULTS_DIR)/$vt_output.sdc
