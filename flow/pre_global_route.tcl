# M2 and M3 are held back more than the platform's 25%. The detailed
# router's first pass leaves most of its violations on M2 in the densely
# placed central gap. With 60% and 45% here it had 38% fewer violations at
# 60% of that pass, in the same time (run R4, probe D1).
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45

# M6 keeps 15% back instead of the platform's 25%. R10's route ended with
# its whole overflow on M6 (277) at bank 2's write rows while M7 carried 6%
# of its tracks; at 15% the same tree had 7 gcells over after five rounds
# and none at the end (G18).
set_global_routing_layer_adjustment M6 0.15

# The flow's repair after global routing is bounded like the one after the
# tree (flow/post_cts.tcl), with the HB delay cells freed for hold alone.
# Hold repair visits each failing endpoint once (its Iteration column counts
# them): in run R1, 1,765 endpoints, about 45 minutes, with its worst one, a
# scan input, held at -72.6 ps throughout. The limits on iterations and
# passes are a ceiling. What it leaves is mended by delay-cell chains
# (flow/hold_chains.tcl), and what is still left after routing by the ECO
# stage (flow/eco.tcl).
#
# Before that repair, the SRAM clock branches are tuned again with the
# global-routing parasitics (flow/sram_clock.tcl), so that the hold repair
# sees the SRAM clock it will keep.
source flow/hold_chains.tcl
source flow/sram_clock.tcl
proc repair_timing_helper {args} {
  utl::info FLW 936 "[sf_sram_retune 40.0 8.0 8 BUFx12f_ASAP7_75t_L] SRAM clock delay buffers added after global routing"
  log_cmd repair_timing -setup -setup_margin 0 -repair_tns 0 -skip_last_gasp -verbose
  unset_dont_use [get_lib_cells HB*]
  log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_iterations 800 -max_passes 800 -verbose
  sf_hold_chains $::env(HOLD_SLACK_MARGIN) 6 grt_hold
  set_dont_use [get_lib_cells HB*]
}

# The clock trunk's rule keeps double spacing on M5 but the default width.
# A double-width M5 wire meets its vias in a notch that breaks the layer's
# rectangle-only rule; probe D11 ended with 24 such violations on the
# trunk's nets and no other.
set trunk_rule [[ord::get_db_block] findNonDefaultRule CLK_2W2S]
set m5 [[[ord::get_db] getTech] findLayer M5]
[$trunk_rule getLayerRule $m5] setWidth [$m5 getWidth]
