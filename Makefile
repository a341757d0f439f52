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
# recorded, the project's own checks, and the hand-off views. Once the
# frozen revision is final, its checks run beside the ECO's build, two jobs
# at a time. A failing step does not stop the later ones. Each writes its
# status under build/signoff/steps, and the target fails at the end if any
# step failed.
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
SIGNOFF_FLAGS ?= --record
SIGNOFF_CORES ?= 6
SIGNOFF_STEPS = build/signoff/steps
signoff_step = { $(2) && echo passed > $(SIGNOFF_STEPS)/$(1); } || echo FAILED > $(SIGNOFF_STEPS)/$(1)

.PHONY: signoff_frozen signoff_revised

signoff: final
	rm -rf $(SIGNOFF_STEPS)
	mkdir -p $(SIGNOFF_STEPS)
	$(MAKE) -j2 signoff_frozen signoff_revised
	@grep -H . $(SIGNOFF_STEPS)/*
	@! grep -q FAILED $(SIGNOFF_STEPS)/*

signoff_frozen:
	$(call signoff_step,1_signoff_sf_slice,signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/sf_slice)
	$(call signoff_step,2_own_checks,$(MAKE) own_checks)
	$(call signoff_step,3_handoff_sf_slice,$(MAKE) handoff REVISION=sf_slice)

signoff_revised:
	$(call signoff_step,1_eco_io,$(MAKE) eco_io)
	$(call signoff_step,2_signoff_sf_slice_eco,signoff run signoff/sf_slice_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/sf_slice_eco)
	$(call signoff_step,3_eco_checks,$(MAKE) eco_checks)
	$(call signoff_step,4_handoff_sf_slice_eco,$(MAKE) handoff REVISION=sf_slice_eco)

# Each check runs whatever the one before it gave.
own_checks: final
	status=0; \
	$(MAKE) check_floorplan check_floorplan_case || status=1; \
	$(MAKE) scan_flush scan_flush_case SCAN_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) reset_xcheck reset_xcheck_case || status=1; \
	$(MAKE) check_vt check_vt_case CHECK_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) check_clock check_clock_case check_clock_gate_case CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FLOW_RESULTS)/6_final.spef CHECK_CORNER=slow || status=1; \
	$(MAKE) check_clock CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FLOW_RESULTS)/6_final.spef CHECK_CORNER=fast || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff
-include eco/eco.mk
