# Parasitics of a routed database for the repairs on it (flow/hold_eco.tcl,
# flow/vt_swap.tcl): extracts the routed nets with the platform's rules,
# writes them to RESULTS_DIR/<stem>.spef, reads them at the slow and fast
# corners, and prints the slack that they give.
proc sf_extract_routed {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$stem.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  puts "Extracted, before the repair:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
