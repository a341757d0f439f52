# I/O ECO revision sf_slice_eco on the frozen revision's routed database

# ECO_WORK is the work folder whose base variant holds the frozen
# 6_final.odb with its SPEF, and the ECO is written as variant eco beside
# it. With the default, make builds the frozen revision first.
ECO_WORK ?= $(FLOW_WORK)
ECO_FROZEN = $(ECO_WORK)/results/asap7/sf_slice/base
ECO_RESULTS = $(ECO_WORK)/results/asap7/sf_slice/eco
ECO_ODB = $(ECO_RESULTS)/6_final.odb

# The ECO routes every signal net again, as the flow's router does, on the
# flow's eight threads: E19 took 54 minutes and about 19 GB there.
# ECO_ROUTE_PASSES bounds the passes as FLOW_ROUTE_PASSES does.
ECO_CORES ?= 8
ECO_ROUTE_PASSES ?=

ECO_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(ECO_WORK) FLOW_HOME=$(FLOW_HOME) FLOW_VARIANT=eco NUM_CORES=$(ECO_CORES) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: eco_io eco_ports eco_signoff eco_checks check_eco_share check_eco_share_case \
  check_probe_pins check_probe_pins_case

eco_io: $(ECO_RESULTS)/6_final.gds

# The ECO script writes the routed, filled database. The frozen flow's
# Vt-swap stage then repairs setup on it, and the stock final stage and GDS
# of the variant take it from there, in that order (-j1 in ECO_ORFS, as in
# the flow's ORFS).
$(ECO_RESULTS)/6_0_eco_io.odb: $(ECO_FROZEN)/6_final.odb flow/eco_io.tcl eco/port_paths.tcl \
    eco/sf_slice_eco.func.sdc flow/sf_slice.common.sdc
	ECO_FROZEN_ODB=$< $(if $(ECO_ROUTE_PASSES),DETAILED_ROUTE_END_ITERATION=$(shell expr $(ECO_ROUTE_PASSES) - 1)) \
	  $(ECO_ORFS) RUN_SCRIPT=flow/eco_io.tcl RUN_LOG_NAME_STEM=6_0_eco_io run

# The ECO's route of every signal net changes frozen paths that its repair
# never saw. The frozen flow's hold repair on the routed database
# (flow/hold_eco.tcl) comes first: it adds delay cells and keeps every
# frozen cell's place, and the specification counts the cells it adds
# among the ECO's instances.
ECO_HOLD = HOLD_INPUT=6_0_eco_io.odb HOLD_SDC=6_0_eco_io.sdc HOLD_OUTPUT=6_0_eco_hold

$(ECO_RESULTS)/6_0_eco_hold.odb: $(ECO_RESULTS)/6_0_eco_io.odb flow/hold_eco.tcl flow/hold_chains.tcl \
    flow/detail_route_args.tcl flow/extract_routed.tcl
	rm -f $@
	$(ECO_HOLD) $(ECO_ORFS) SF_SDC_FILE=eco/sf_slice_eco.func.sdc RUN_SCRIPT=flow/hold_eco.tcl RUN_LOG_NAME_STEM=6_0_eco_hold run

# Then setup (-150.2 ps at SS on release 1.0's ECO, SO21eco) by the Vt-swap
# stage. The swaps keep every place and wire, and the specification allows
# Vt swaps in the ECO within the SLVT cap.
ECO_VT = VT_INPUT=6_0_eco_hold.odb VT_SDC=6_0_eco_hold.sdc VT_OUTPUT=6_0_eco_vt

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_0_eco_hold.odb flow/vt_swap.tcl flow/vt_apply.tcl flow/extract_routed.tcl \
    flow/hold_chains.tcl
	rm -f $(ECO_RESULTS)/6_0_eco_vt.odb $(ECO_RESULTS)/6_0_eco_vt_swaps.tsv
	$(ECO_VT) $(ECO_ORFS) SF_SDC_FILE=eco/sf_slice_eco.func.sdc RUN_SCRIPT=flow/vt_swap.tcl RUN_LOG_NAME_STEM=6_0_eco_vt_swap run
	$(ECO_VT) $(ECO_ORFS) SF_SDC_FILE=eco/sf_slice_eco.func.sdc RUN_SCRIPT=flow/vt_apply.tcl RUN_LOG_NAME_STEM=6_0_eco_vt_apply run
	cp $(ECO_RESULTS)/6_0_eco_vt.odb $@
	cp $(ECO_RESULTS)/6_0_eco_vt.sdc $(ECO_RESULTS)/6_1_fill.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb flow/pre_final_report.tcl
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# Slack and pin-to-register distance of the lookup and probe ports, on the
# frozen database and on the ECO's, both with the ECO's constraints
eco_ports:
	PORT_ODB=$(ECO_FROZEN)/6_final.odb PORT_SDC=eco/sf_slice_eco.func.sdc \
	  $(ECO_ORFS) RUN_SCRIPT=eco/report_ports.tcl RUN_LOG_NAME_STEM=ports_frozen run
	PORT_ODB=$(ECO_ODB) PORT_SDC=eco/sf_slice_eco.func.sdc \
	  $(ECO_ORFS) RUN_SCRIPT=eco/report_ports.tcl RUN_LOG_NAME_STEM=ports_eco run

eco_signoff: eco_io
	signoff run signoff/sf_slice_eco.toml -D work=$(ECO_WORK) --out build/signoff/sf_slice_eco

# Own checks of the ECO database, each with a case that must fail
ECO_CHECK = CHECK_ODB=$(ECO_ODB) CHECK_FROZEN_ODB=$(ECO_FROZEN)/6_final.odb \
  openroad -threads 2 -no_init -no_splash -exit

# Their logs go to a folder of their own, since make signoff runs them
# beside the frozen revision's checks.
eco_checks:
	$(MAKE) check_eco_share check_eco_share_case check_probe_pins check_probe_pins_case CHECK_DIR=$(CHECK_DIR)/sf_slice_eco
	$(MAKE) check_vt check_vt_case CHECK_ODB=$(ECO_ODB) CHECK_DIR=$(CHECK_DIR)/sf_slice_eco

check_eco_share: | $(CHECK_DIR)
	set -o pipefail; $(ECO_CHECK) scripts/check_eco_share.tcl 2>&1 | tee $(CHECK_DIR)/check_eco_share.log

check_eco_share_case: | $(CHECK_DIR)
	set -o pipefail; ! $(ECO_CHECK) tests/cases/eco_share_moved.tcl 2>&1 | tee $(CHECK_DIR)/check_eco_share_case.log
	grep -q '^FAIL .* over the 3% limit' $(CHECK_DIR)/check_eco_share_case.log

check_probe_pins: | $(CHECK_DIR)
	set -o pipefail; $(ECO_CHECK) scripts/check_probe_pins.tcl 2>&1 | tee $(CHECK_DIR)/check_probe_pins.log

check_probe_pins_case: | $(CHECK_DIR)
	set -o pipefail; ! $(ECO_CHECK) tests/cases/eco_probe_pin_west.tcl 2>&1 | tee $(CHECK_DIR)/check_probe_pins_case.log
	grep -q '^FAIL probe_req_data\[0\] starts at' $(CHECK_DIR)/check_probe_pins_case.log
