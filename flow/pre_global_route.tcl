# The flow's repair after global routing is bounded like the one after the
# tree (flow/post_cts.tcl), with the HB delay cells freed for hold alone.
# Hold repair is bounded too: in run R1 it took hold TNS from -23.9 to
# -1.01 ns in its first 1,010 iterations (about 35 minutes) and then ran on
# with no change, its worst endpoint held at -72.6 ps. What it leaves is
# mended by delay-cell chains (flow/hold_chains.tcl), and what is still
# left after routing by the ECO stage (flow/eco.tcl).
source flow/hold_chains.tcl
proc repair_timing_helper {args} {
  log_cmd repair_timing -setup -setup_margin 0 -repair_tns 0 -skip_last_gasp -verbose
  unset_dont_use [get_lib_cells HB*]
  log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_iterations 800 -max_passes 800 -verbose
  sf_hold_chains $::env(HOLD_SLACK_MARGIN) 6 grt_hold
  set_dont_use [get_lib_cells HB*]
}
