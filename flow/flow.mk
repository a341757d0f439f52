# ORFS flow for sf_slice through global placement; the top Makefile includes this

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK  = build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/sf_slice/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/sf_slice/base

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command
# line. It bars what the platform bars (the smallest drives, scan flops and
# clock gates), but lets repair size the RVT SDFH flops that the scan swap
# puts in. DFFHQx4 has no scan twin. The HB delay cells are barred too, or
# port buffering and repair take them for buffers; the hold repair after the
# tree frees them (flow/post_cts.tcl). Synthesis also bars every scan flop,
# and LVT and SLVT, which only repair uses.
FLOW_DONT_USE = *x1p*_ASAP7* A2O1A1*xp* AOI*xp* OAI*xp* O2A1O1*xp* INVxp* \
  NAND*xp* NOR*xp* HAxp* MAJIxp* XNOR2xp* XOR2xp* SDFL* SDFH*_ASAP7_75t_L \
  SDFH*_ASAP7_75t_SL ICG* DFFHQx4* HB*
FLOW_SYNTH_DONT_USE = $(FLOW_DONT_USE) SDF* *_ASAP7_75t_L *_ASAP7_75t_SL

# -j1: several recipes name two or more of the flow's goals in order (for
# example do-finish do-gds), which a job server inherited from a parallel
# make would run side by side. The release run's `make -j2` of the two
# revisions did that to the ECO's do-6_report and do-gds.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME)

.PHONY: synth floorplan place place_ci cts grt route eco final place_image cts_image route_image channel_usage check_floorplan check_floorplan_case check_place check_place_case

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb

# Make follows the stages here, and ORFS runs each one's steps alone, so a
# later stage never synthesizes again with its own list of barred cells.
$(FLOW_RESULTS)/1_synth.odb: design.json $(wildcard rtl/*.sv) flow/config.mk flow/sf_slice.func.sdc flow/sf_slice.common.sdc
	$(ORFS) DONT_USE_CELLS="$(FLOW_SYNTH_DONT_USE)" synth
	touch $@

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb flow/scan_swap.tcl flow/pins.tcl flow/macro_place.tcl flow/pdn.tcl
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/pre_detail_place.tcl
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-place

# CI's placement: the same synthesis, floorplan and scan stitch in a variant
# of its own, through global placement only, and without the placer's
# timing- and routability-driven passes, which took 29 of the 44 minutes
# that CI's placement step ran at commit e3810fb. What CI checks on it
# (constraints, supplies, macros, pins, keep-outs, taps and chains) does not
# depend on those passes.
CI_RESULTS = $(FLOW_WORK)/results/asap7/sf_slice/ci
CI_ORFS = $(ORFS) FLOW_VARIANT=ci

place_ci: $(CI_RESULTS)/3_3_place_gp.odb

$(CI_RESULTS)/3_3_place_gp.odb: design.json $(wildcard rtl/*.sv) flow/config.mk flow/sf_slice.func.sdc flow/sf_slice.common.sdc \
  flow/scan_swap.tcl flow/pins.tcl flow/macro_place.tcl flow/pdn.tcl flow/scan_stitch.tcl
	$(CI_ORFS) DONT_USE_CELLS="$(FLOW_SYNTH_DONT_USE)" synth
	$(CI_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-floorplan
	$(CI_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_3_fillcell.odb
eco: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb flow/pre_cts.tcl flow/post_cts.tcl flow/sram_clock.tcl \
    flow/clock_trunk.tcl flow/hold_chains.tcl
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-cts

# Timing repair at global routing, in two sessions. The stock global route
# goes to 5_1_grt_route.odb. flow/eco.tcl repairs it against the route's
# clock arrivals, with data nets estimated from placement, and routes it
# again (5_1_grt_repair.odb). flow/grt_timing.tcl then repairs setup by
# sizing and hold by delay cells on the global route's own parasitics, and
# routes the changed nets (5_1_grt.odb). On R15's global route the first
# took setup at SS from -255.5 to -149.0 ps and hold at FF from -98.7 to
# -40.3 ps in 12 minutes (R17); R18 records the second.
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb flow/pre_global_route.tcl flow/eco.tcl \
    flow/hold_chains.tcl flow/grt_timing.tcl
	rm -f $@ $(FLOW_RESULTS)/5_1_grt_route.odb $(FLOW_RESULTS)/5_1_grt_repair.odb
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-grt
	mv $@ $(FLOW_RESULTS)/5_1_grt_route.odb
	ECO_STAGE=grt $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_1_grt_repair run
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" RUN_SCRIPT=flow/grt_timing.tcl RUN_LOG_NAME_STEM=5_1_grt_timing run

# FLOW_ROUTE_PASSES bounds the detailed router's passes (the stock 64 when
# empty). On this floorplan the first pass takes about 95 minutes on 8
# threads and the second did not reach a fifth of its work in 40 (run R4).
# The router numbers its passes from 0 and stops after the one it is given,
# so N passes are asked for as N - 1: R4 gave it 1 and got two. A single
# pass (0) has not been run yet.
#
# FLOW_ROUTE_ANTENNA=0 skips the stock antenna repair after detailed
# routing, which calls the router again with the same passes each time it
# adds diodes (up to five times), where one pass takes about 95 minutes.
# Antennas are then repaired at global routing alone, and check_antennas
# after the router still writes its report.
FLOW_ROUTE_PASSES ?=
FLOW_ROUTE_ANTENNA ?= 1
$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(if $(FLOW_ROUTE_PASSES),DETAILED_ROUTE_END_ITERATION=$(shell expr $(FLOW_ROUTE_PASSES) - 1)) \
	$(if $(filter 0,$(FLOW_ROUTE_ANTENNA)),SKIP_ANTENNA_REPAIR_POST_DRT=1) \
	  $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-5_2_route do-5_3_fillcell

# After the router, hold is repaired on the extracted routed database at
# SS, TT and FF (stage 5_4_hold, flow/hold_eco.tcl): delay cells ahead of
# the short endpoints, every other cell kept in place, every net routed
# again along its global route, and hold read again, in up to three rounds
# while an endpoint is below 0 ps; with no short endpoint the stage copies
# its input.
$(FLOW_RESULTS)/5_4_hold.odb: $(FLOW_RESULTS)/5_3_fillcell.odb flow/hold_eco.tcl flow/hold_chains.tcl \
    flow/detail_route_args.tcl flow/extract_routed.tcl
	rm -f $@
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" RUN_SCRIPT=flow/hold_eco.tcl RUN_LOG_NAME_STEM=5_4_hold run

# Between the hold repair and the final stage stands the setup repair by Vt
# swap on the extracted routed database (stage 5_4_vt): flow/vt_swap.tcl
# finds the swaps and flow/vt_apply.tcl makes them, keeping every place and
# wire. With FLOW_ECO=1 the timing repair on the routed database
# (flow/eco.tcl) stands there instead. It routes the whole design again,
# which took about an hour on R12 (E18), so it is off by default.
FLOW_ECO ?= 0
ifeq ($(FLOW_ECO),1)
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_3_fillcell.odb flow/eco.tcl
	rm -f $(FLOW_RESULTS)/5_4_eco.odb
	ECO_STAGE=route $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	cp $(FLOW_RESULTS)/5_4_eco.odb $@
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/5_route.sdc
else
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_4_hold.odb flow/vt_swap.tcl flow/vt_apply.tcl flow/extract_routed.tcl \
    flow/hold_chains.tcl
	rm -f $(FLOW_RESULTS)/5_4_vt.odb $(FLOW_RESULTS)/5_4_vt_swaps.tsv
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" RUN_SCRIPT=flow/vt_swap.tcl RUN_LOG_NAME_STEM=5_4_vt_swap run
	$(ORFS) RUN_SCRIPT=flow/vt_apply.tcl RUN_LOG_NAME_STEM=5_4_vt_apply run
	cp $(FLOW_RESULTS)/5_4_vt.odb $@
	cp $(FLOW_RESULTS)/5_4_vt.sdc $(FLOW_RESULTS)/5_route.sdc
endif

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb flow/pre_final_report.tcl
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-finish do-gds

# Layout pictures for the README: the full picture, and a 1,000 pixel copy
# in 64 colours under doc/images
LAYOUT_IMAGE = IMAGE_ODB=$(FLOW_RESULTS)/$(1).odb IMAGE_FILE=$(FLOW_REPORTS)/$(1).png \
  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/place_image.tcl && \
  convert $(FLOW_REPORTS)/$(1).png -resize 1000x -colors 64 PNG8:doc/images/$(2).png

place_image: place
	$(call LAYOUT_IMAGE,3_place,place)

cts_image: cts
	$(call LAYOUT_IMAGE,4_cts,cts)

route_image: final
	$(call LAYOUT_IMAGE,6_final,final)

# Routing track use at the channel mouths, read from the final GDS
channel_usage: final
	set -o pipefail; $(PYTHON_EXE) scripts/channel_usage.py $(FLOW_RESULTS)/6_final.gds \
	  $(FLOW_RESULTS)/6_final.def $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	  | tee $(FLOW_REPORTS)/channel_usage.txt

# CHECK_RESULTS and CHECK_PLACED name another results folder and placed
# database (CI's)
check_floorplan:
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The check must fail on a pin-side table with one wrong entry
check_floorplan_case:
	! CHECK_PIN_SIDES=tests/cases/pin_sides_wrong.tsv \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Constraints, macros and supplies of the placed database, in both modes
PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb

check_place:
	LIB_FILES="$$($(ORFS) print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')" \
	  scripts/check_place.sh $(PLACED_ODB)

# The check must fail on an SDC with a constraint that matches nothing
check_place_case:
	! LIB_FILES="$$($(ORFS) print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')" \
	  scripts/check_place.sh $(PLACED_ODB) tests/cases/unmatched_port.sdc
