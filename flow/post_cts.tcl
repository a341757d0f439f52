# Port budgets count from the mean arrival at the registers, which exists only
# once the tree is built, so the SDC is read again before timing repair.
set ::clock_tree_built 1
source $::env(SF_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Wide and slow clock nets get a buffer for each group of nearby sinks
# (flow/clock_trunk.tcl), ahead of the leaf balance, which then sees them.
# Routed, a clock net's slew at TT came out about twice the placement
# estimate (the gate tree's clknet_3_1_0: 383 ps extracted on R22, 172 ps
# estimated on the same net of probe CK9's tree), so a sink estimated at
# over 45 ps at the slow corner is taken to miss sign-off's 60 ps at TT
# once routed.
lassign [sf_clock_split 60.0 45.0 30.0 BUFx16f_ASAP7_75t_L] split_nets split_buffers
utl::info FLW 944 "$split_nets wide or slow clock nets split with $split_buffers buffers"
detailed_placement
estimate_parasitics -placement

# Leaf balance
# The builder balances nothing across the nets it is given (flow/pre_cts.tcl),
# so leaves that come early get delay buffers ahead of their drivers, up to
# 50 ps behind the latest register, which leaves 10 ps of the skew limit to
# routing.
utl::info FLW 939 "[sf_leaf_balance 50.0 BUFx2_ASAP7_75t_L 4] clock leaf delay buffers"
detailed_placement
estimate_parasitics -placement

# SRAM clock branches, 40 ps ahead of the registers that drive the SRAMs.
# BUFx12f every 85 um reach the far channels in time, where BUFx12 took
# twice as long a micron. They are LVT like the tree, so that the lead
# keeps its sign at the fast corner (SLVT branches lost it there, run C4).
utl::info FLW 933 "[sf_sram_branches 40.0 85.0 BUFx12f_ASAP7_75t_L] SRAM clock branches"
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max

# Clock gate clones share their gate's enable net (flow/pre_cts.tcl), so
# one driver sized for a single gate loads up to 16 enable pins, and no
# repair had met those nets before setup repair (938 ps of slew and -265 ps
# at the gate enables in run C6). Design repair leaves clock nets alone.
repair_design_helper

# Shift paths get hold repair too, so scan_en is left free here.
unset_case_analysis [get_ports scan_en]

# Setup repair works on the worst endpoint only, without the last gasp. It
# took the worst slack from -468 to -75 ps in its first 100 moves, then ran
# 25 minutes over the other 1,300 failing endpoints, or 10 in the last gasp,
# with the worst slack near -70 ps.
repair_timing_helper -setup -repair_tns 0 -skip_last_gasp

# The HB delay cells are kept for hold repair alone. Hold repair visits each
# failing endpoint once (its Iteration column counts them); the limits on
# iterations and passes are a ceiling that the frozen RTL's tree did not
# reach (2,728 endpoints, 12 minutes). Its worst endpoint, a scan input,
# stayed at -27.2 ps from the 600th on, so delay-cell chains mend what it
# leaves (flow/hold_chains.tcl).
source flow/hold_chains.tcl
unset_dont_use [get_lib_cells HB*]
repair_timing_helper -hold -max_iterations 1500 -max_passes 1500
sf_hold_chains $::env(HOLD_SLACK_MARGIN) 6 cts_hold
set_dont_use [get_lib_cells HB*]

detailed_placement
check_placement -verbose
global_connect
# Hold at each corner on the legalized placement. What is still short here
# is repaired at global routing and on the extracted route.
estimate_parasitics -placement
sf_hold_read "Tree stage, after the repairs"
