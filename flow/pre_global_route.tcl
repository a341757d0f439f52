# The flow's repair after global routing is bounded like the one after the
# tree (flow/post_cts.tcl), with the HB delay cells freed for hold alone.
proc repair_timing_helper {args} {
  log_cmd repair_timing -setup -setup_margin 0 -repair_tns 0 -skip_last_gasp -verbose
  unset_dont_use [get_lib_cells HB*]
  log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  set_dont_use [get_lib_cells HB*]
}
