# ORFS settings for sf_slice, read from the repository root

export DESIGN_NAME     = sf_slice
export DESIGN_NICKNAME = sf_slice
export PLATFORM        = asap7
export NUM_CORES       = 8

# Design files, from design.json once per make
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export VERILOG_FILES ?= $(DESIGN_FILES)
export SDC_FILE       = flow/sf_slice.func.sdc

# The SDC is read again after the tree; SDC_FILE is unset by then.
export SF_SDC_FILE = $(SDC_FILE)

MACRO_NAME = fakeram_256x128
MACRO_LEF  = $(PLATFORM_DIR)/lef/$(MACRO_NAME).lef
MACRO_LIB  = $(PLATFORM_DIR)/lib/NLDM/$(MACRO_NAME).lib
export ADDITIONAL_LEFS = $(MACRO_LEF)
export ADDITIONAL_LIBS = $(MACRO_LIB)

# Libraries and corners
# RVT comes first, so flops and clock buffers are RVT. LVT and SLVT are
# left to timing repair, and synthesis bars them (see flow.mk).
export ASAP7_USE_VT   = RVT LVT SLVT
export CORNER         = WC
# Every timing session of the flow holds the three corners at which
# sign-off checks hold: SS (slow), TT (typ) and FF (fast). The SRAM model has
# one typical view, the same at every corner, while the clock to the
# registers it feeds is slowest at SS, so its read paths have their least
# hold slack at SS and the registers' own paths at FF.
export CORNERS        = slow typ fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export TYP_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)

# Synthesis
# The RTL's package functions need the slang reader; Yosys's own stops on them.
export SYNTH_HDL_FRONTEND = slang
# The stock adder map (FAx1, HAxp5) and the ABC pass inside synth are slow
# at this clock, so both are left out and the flow's own ABC maps alone.
export ADDER_MAP_FILE =
# State machines keep the RTL's encoding and register names, so that the
# netlist's registers pair with the RTL's in the logic checks.
export SYNTH_ARGS     = -noabc -nofsm
export SYNTH_HIERARCHICAL = 0

# Floorplan
# The core holds the netlist at the floorplan (cells with scan flops, and
# taps) and the macros at 46%, in a 4:1 outline; the tree and the repairs
# come out of what is left. FLOOR_CELL_AREA is that cell area in um2, and
# FLOOR_MACRO_COUNT the number of 16.72 x 84.0 um SRAMs; reset both after a
# synthesis that moves them. The netlist at the floorplan held 9,809 um2 of
# cells and taps (32,281 um2 with the SRAMs, run S4's floorplan report). At
# exactly 46% that needs a die of 73,065 um2, over the specification's
# 73,000 um2, so the core is the widest that the die limit allows, with
# 9,760 um2 here: 46.1% starting utilization. The height is a multiple of
# 2.16 um (eight rows, and 45 M4 tracks), so SRAMs flush with the north edge
# keep their pins on M4 tracks; the width is a multiple of 0.432 um (sites
# and M5 tracks).
export FLOOR_CELL_AREA   ?= 9760
export FLOOR_MACRO_COUNT ?= 16
export FLOOR_UTILIZATION  = 0.46
export FLOOR_MARGIN       = 2.16
FLOOR_SIZE := $(shell awk -v cells=$(FLOOR_CELL_AREA) -v macros=$(FLOOR_MACRO_COUNT) -v util=$(FLOOR_UTILIZATION) 'BEGIN { area = (cells + macros * 16.72 * 84.0) / util; height = int(sqrt(area / 4) / 2.16 + 0.5) * 2.16; width = int(area / height / 0.432 + 0.5) * 0.432; printf "%.3f %.3f", width, height }')
export CORE_WIDTH  := $(word 1,$(FLOOR_SIZE))
export CORE_HEIGHT := $(word 2,$(FLOOR_SIZE))
export CORE_AREA   := $(FLOOR_MARGIN) $(FLOOR_MARGIN) $(shell awk 'BEGIN { printf "%.3f %.3f", $(FLOOR_MARGIN) + $(CORE_WIDTH), $(FLOOR_MARGIN) + $(CORE_HEIGHT) }')
export DIE_AREA    := 0 0 $(shell awk 'BEGIN { printf "%.3f %.3f", 2 * $(FLOOR_MARGIN) + $(CORE_WIDTH), 2 * $(FLOOR_MARGIN) + $(CORE_HEIGHT) }')

# Scan flops go in before the floorplan's timing repair, which then sees them.
export PRE_FLOORPLAN_TCL   = flow/scan_swap.tcl
export FOOTPRINT_TCL       = flow/pins.tcl
export MACRO_PLACEMENT_TCL = flow/macro_place.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = flow/pdn.tcl

# Placement
# At 0.45 the central gap's cells spread into the south band, and setup
# after the tree read -32.6 ps, against -53.6 ps at 0.60 (runs P8, C5).
export PLACE_DENSITY         = 0.45
# No cell padding. Two sites a side at global placement and one at
# legalization thinned the central gap (42.6% to 33.2% full), but the cells
# it pushed out filled the south band under bank 1, and global routing of
# that tree ended with 453 overflows there and stopped with GRT-0116 after
# its repair (runs P11, G16 and C9; G10 on the unpadded placement: 126
# gcells over after five rounds against 239).
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL  = flow/pre_detail_place.tcl

# Clock tree and repair
# Hold margin in ps: several corners in one session, and the block inside a
# flat top, each read hold a few ps better than sign-off's one-corner view.
export HOLD_SLACK_MARGIN      = 15
# LVT tree buffers: an RVT tree measured about 90 ps more insertion delay
# and a wider spread at the registers. The tree's arguments are set in
# flow/pre_cts.tcl, which lists the nets to build.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = flow/pre_cts.tcl
export POST_CTS_TCL           = flow/post_cts.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = flow/pre_global_route.tcl
# Thirty rounds of rerouting are allowed, reported every five; the
# count after five is the margin by which two designs are compared. The
# router must end without overflow: -allow_congestion is not given, so
# a global route that leaves any stops the flow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
# The flow's repair after global routing is skipped. Its incremental route
# after repair_design stopped with GRT-0116 on every tree since P7 (P7, P8,
# C9), while the route without it ended with no overflow (R8). The flow's
# own repair at global routing (flow/eco.tcl, stage 5_1_grt_repair) routes
# the whole design again instead.
export SKIP_INCREMENTAL_REPAIR = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# GDS
# The fakeram SRAMs come with a LEF and Liberty view only, so their cells
# stay empty in the merged GDS.
export GDS_ALLOW_EMPTY = fakeram.*

# Reports
export SKIP_REPORT_METRICS  = 1
export PRE_FINAL_REPORT_TCL = flow/pre_final_report.tcl
