# Port paths of a routed database with its SPEF, for one SDC

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PORT_ODB)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file rootname $::env(PORT_ODB)].spef
}

set ::clock_tree_built 1
source $::env(PORT_SDC)
set_propagated_clock [all_clocks]

source eco/port_paths.tcl
port_paths_report "[file tail $::env(PORT_ODB)] with [file tail $::env(PORT_SDC)]"
