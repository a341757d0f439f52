# Second timing repair at global routing (stage 5_1_grt_timing)
#
# The first repair (flow/eco.tcl) estimates data nets from placement, and on
# R15's global route it left setup at -149.0 ps, which the global route's
# own parasitics showed on long nets that the estimate read short. This one
# times the design on the global route itself, with the clock propagated
# through its routed tree, so it needs no annotated latencies.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_repair.odb 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
source $::env(SF_SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Setup, by sizing, Vt and pin swaps alone, so that no net is added
log_cmd repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_last_gasp \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning -max_passes 10 -verbose

# Hold by delay-cell chains, at every corner of the session (SS, TT and FF,
# each with its own clock arrivals). The resizer's hold repair was left out: on
# R15's global route it went on past 1,500 iterations at one endpoint
# 3.5 ps short of its margin, adding and taking out buffers.
source flow/hold_chains.tcl
sf_hold_chains 10 6 grt_hold

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_grt_timing_congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
# Hold at each corner on the new global route. What is still short here is
# repaired on the extracted route (flow/hold_eco.tcl).
sf_hold_read "Global routing, after the repairs"
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
