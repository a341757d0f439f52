# Port budgets count from the mean arrival at the registers, which exists only
# once the tree is built, so the SDC is read again before timing repair.
set ::clock_tree_built 1
source $::env(SF_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper -setup

# The HB delay cells are kept for hold repair alone.
unset_dont_use [get_lib_cells HB*]
repair_timing_helper -hold
set_dont_use [get_lib_cells HB*]

detailed_placement
check_placement -verbose
