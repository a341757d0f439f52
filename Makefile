# Hepatica-SF slice: build, test and sign-off entry points

SHELL := /bin/bash
CONFIG = signoff/sf_slice.toml

.PHONY: all ci bench mutants early signoff own_checks model clean

all: place

include flow/flow.mk
include scripts/sim.mk
include scripts/layout.mk
-include scripts/handoff.mk
-include model/model.mk

# RTL and testbench through the sign-off command
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

# Constraints and taps on the placed database
early: place
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

# What CI runs on every landing
ci:
	bash scripts/ci.sh

# The whole sign-off from a clean checkout: the flow to GDS, the command in
# every mode and corner, and the project's own checks on the final database
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb

signoff: final
	signoff run $(CONFIG) --out build/signoff/sf_slice
	$(MAKE) own_checks

own_checks: final
	$(MAKE) check_floorplan check_floorplan_case
	$(MAKE) scan_flush scan_flush_case SCAN_ODB=$(FINAL_ODB)
	$(MAKE) reset_xcheck reset_xcheck_case
	$(MAKE) check_vt check_vt_case CHECK_ODB=$(FINAL_ODB)
	$(MAKE) check_clock check_clock_case CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FLOW_RESULTS)/6_final.spef CHECK_CORNER=slow
	$(MAKE) check_clock CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FLOW_RESULTS)/6_final.spef CHECK_CORNER=fast

clean:
	rm -rf build/flow build/signoff
-include eco/eco.mk
