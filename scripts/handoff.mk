# Views for chip integration, one revision at a time

REVISION ?= sf_slice
ECO_RESULTS ?= build/flow/results/asap7/sf_slice/eco
ECO_FUNC_SDC ?= eco/sf_slice_eco.func.sdc
HANDOFF_DIR = build/handoff/$(REVISION)

# Inputs by revision
ifeq ($(REVISION),sf_slice_eco)
HANDOFF_RESULTS  = $(ECO_RESULTS)
HANDOFF_FUNC_SDC = $(ECO_FUNC_SDC)
else
HANDOFF_RESULTS  = $(FLOW_RESULTS)
HANDOFF_FUNC_SDC = flow/sf_slice.func.sdc
endif
HANDOFF_SHIFT_SDC = flow/sf_slice.shift.sdc
HANDOFF_ODB = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS = $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_RCX_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

HANDOFF_OPENROAD = HANDOFF_ODB=$(HANDOFF_ODB) openroad -threads 2 -no_init -no_splash -exit
handoff_libs = $(2)="$$($(ORFS) print-$(1)_LIB_FILES | sed 's/^$(1)_LIB_FILES: //')"

# A mode's SDC as the final database reads it, at both corners
define handoff_sdc
set -o pipefail; $(call handoff_libs,SLOW,SLOW_LIB_FILES) $(call handoff_libs,FAST,FAST_LIB_FILES) \
  HANDOFF_SLOW_SPEF=$(HANDOFF_DIR)/$(REVISION)_ss.spef HANDOFF_FAST_SPEF=$(HANDOFF_DIR)/$(REVISION)_ff.spef \
  HANDOFF_MODE_SDC=$(2) HANDOFF_SDC=$(HANDOFF_DIR)/$(REVISION)_$(1).sdc \
  $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_DIR)/work/sdc_$(1).log
endef

# A corner's Liberty model, in a session with that corner alone
define handoff_model
set -o pipefail; $(call handoff_libs,$(2),LIB_FILES) \
  HANDOFF_MODEL_SDC=$(HANDOFF_DIR)/work/func_model.sdc HANDOFF_SPEF=$(HANDOFF_DIR)/$(REVISION)_$(1).spef \
  HANDOFF_LIBRARY=$(REVISION)_$(1) HANDOFF_LIB=$(HANDOFF_DIR)/$(REVISION)_$(1).lib \
  $(HANDOFF_OPENROAD) scripts/handoff_model.tcl 2>&1 | tee $(HANDOFF_DIR)/work/model_$(1).log
endef

# Views and their sources, tab-separated
define handoff_manifest
# $(REVISION) hand-off views from $(HANDOFF_RESULTS), scripts at commit $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain -- Makefile flow scripts eco),$(comma) with uncommitted changes)
# file	view	made from	corner
$(REVISION).gds	GDS	6_final.gds, copied	-
$(REVISION).lef	LEF abstract, write_abstract_lef -bloat_occupied_layers	6_final.odb	-
$(REVISION).v	Verilog netlist without taps, decaps and fillers	6_final.odb	-
$(REVISION).pg.v	Verilog netlist of every cell, with VDD and VSS	6_final.odb	-
$(REVISION).pins.tsv	signal pins in edge order, with layer and centre	6_final.odb	-
$(REVISION)_ss.spef	SPEF, OpenRCX	6_final.odb, $(HANDOFF_RCX_RULES)	SS
$(REVISION)_ff.spef	SPEF, a copy of $(REVISION)_ss.spef	the kit has one set of RCX rules, so no separate FF extraction	FF
$(REVISION)_func.sdc	SDC, func mode, write_sdc	$(HANDOFF_FUNC_SDC), flow/sf_slice.common.sdc, 6_final.odb, both SPEF	SS and FF
$(REVISION)_shift.sdc	SDC, shift mode, write_sdc	$(HANDOFF_SHIFT_SDC), flow/sf_slice.common.sdc, 6_final.odb, both SPEF	SS and FF
$(REVISION)_ss.lib	Liberty timing model, func mode, write_timing_model	6_final.odb, $(REVISION)_ss.spef, $(REVISION)_func.sdc without set_driving_cell, SLOW_LIB_FILES	SS
$(REVISION)_ff.lib	Liberty timing model, func mode, write_timing_model	6_final.odb, $(REVISION)_ff.spef, $(REVISION)_func.sdc without set_driving_cell, FAST_LIB_FILES	FF
endef
comma = ,

.PHONY: handoff handoff_views

handoff: export HANDOFF_MANIFEST = $(handoff_manifest)
handoff: handoff_views
	printf '%s\n' "$$HANDOFF_MANIFEST" > $(HANDOFF_DIR)/MANIFEST
	cd $(HANDOFF_DIR) && for view in $$(grep -v '^#' MANIFEST | cut -f1); do \
	  test -s $$view || { echo "handoff: $$view was not written" >&2; exit 1; }; \
	done
	@echo "handoff: $(REVISION) views in $(HANDOFF_DIR)"

# The flow's databases are read as they stand, so a missing one fails here
# rather than make starting the flow to build it.
handoff_views:
	@case "$(REVISION)" in sf_slice|sf_slice_eco) ;; \
	  *) echo "handoff: REVISION is '$(REVISION)', not sf_slice or sf_slice_eco" >&2; exit 1 ;; esac
	@missing=0; for file in $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_FUNC_SDC) $(HANDOFF_SHIFT_SDC); do \
	  test -s $$file || { echo "handoff: $(REVISION) needs $$file, which is missing or empty" >&2; missing=1; }; \
	done; exit $$missing
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/work

	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/$(REVISION).gds

	set -o pipefail; HANDOFF_LEF=$(HANDOFF_DIR)/$(REVISION).lef HANDOFF_VERILOG=$(HANDOFF_DIR)/$(REVISION).v \
	  HANDOFF_SUPPLY_VERILOG=$(HANDOFF_DIR)/$(REVISION).pg.v HANDOFF_PINS=$(HANDOFF_DIR)/$(REVISION).pins.tsv \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(REVISION)_ss.spef \
	  RCX_RULES=$(HANDOFF_RCX_RULES) $(HANDOFF_OPENROAD) scripts/handoff_views.tcl 2>&1 \
	  | tee $(HANDOFF_DIR)/work/views.log
	cp $(HANDOFF_DIR)/$(REVISION)_ss.spef $(HANDOFF_DIR)/$(REVISION)_ff.spef

	$(call handoff_sdc,func,$(HANDOFF_FUNC_SDC))
	$(call handoff_sdc,shift,$(HANDOFF_SHIFT_SDC))

# The models leave out the outside drive, because write_timing_model would
# add the driving cell to every arc, the clock's too, and the top times its
# own drivers.
	grep -v '^set_driving_cell' $(HANDOFF_DIR)/$(REVISION)_func.sdc > $(HANDOFF_DIR)/work/func_model.sdc
	$(call handoff_model,ss,SLOW)
	$(call handoff_model,ff,FAST)
