# Parasitics of a routed database for the repairs on it (flow/hold_eco.tcl,
# flow/vt_swap.tcl): extracts the routed nets with the platform's rules,
# writes them to RESULTS_DIR/<stem>.spef, reads them at every corner of the
# session (SS, TT and FF, flow/config.mk), and prints the slack that they
# give.
proc sf_extract_routed {stem} {
  if {![info exists ::sf_extract_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::sf_extract_corner X
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$stem.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  puts "Extracted ($stem.spef):"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
