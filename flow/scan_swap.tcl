# Scan flops. ORFS scan_replace crashes on asap7, so every plain rising-edge
# flop (DFFHQNx1 to x3) is swapped for the SDFH of the same drive and flavour
# here, before timing repair sees the netlist, and its SE pin goes to scan_en.
# SDFH has only QN, so each chain inverts at every stage; flow/scan_stitch.tcl
# joins SI to SO after global placement.
#
# The reset_sync flops (DFFASRHQN) stay out of the chains: no ASAP7 scan flop
# has an asynchronous clear, and a bypass mux would put scan logic on the
# reset path. In shift both resets are held released, so those flops sit at
# 1 and do not disturb the chains.

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour]} {
    dict incr unscanned [$master getName]
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops to SDFH"
dict for {master count} $unscanned {
  puts "Scan swap: $count $master left unscanned"
}
