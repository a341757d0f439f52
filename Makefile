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

# The whole sign-off from a clean checkout: both revisions to GDS (the I/O
# ECO on the frozen routed database), the command on each with its figures
# recorded, the project's own checks, and the hand-off views. A failing
# verdict does not stop the later steps; the target fails at the end.
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
SIGNOFF_FLAGS ?= --record

signoff: final
	$(MAKE) eco_io
	status=0; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/sf_slice || status=1; \
	signoff run signoff/sf_slice_eco.toml $(SIGNOFF_FLAGS) --out build/signoff/sf_slice_eco || status=1; \
	$(MAKE) own_checks || status=1; \
	$(MAKE) eco_checks || status=1; \
	$(MAKE) handoff REVISION=sf_slice || status=1; \
	$(MAKE) handoff REVISION=sf_slice_eco || status=1; \
	exit $$status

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
