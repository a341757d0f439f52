# Layout checks that the sign-off does not make: SLVT share and clock tree

FLOW_HOME ?= /opt/orfs/flow
CHECK_ODB ?= build/flow/results/asap7/sf_slice/base/4_cts.odb
CHECK_CORNER ?= slow
CHECK_DIR = build/checks

# The databases are the flow's, so these targets never ask make to build one;
# a missing database fails the check instead.
CHECK_OPENROAD = FLOW_HOME=$(FLOW_HOME) CHECK_ODB=$(CHECK_ODB) CHECK_CORNER=$(CHECK_CORNER) \
  openroad -threads 2 -no_init -no_splash -exit
CHECK_LIBS = $(if $(filter slow,$(CHECK_CORNER)),SLOW,$(if $(filter fast,$(CHECK_CORNER)),FAST,$(error CHECK_CORNER must be slow or fast)))_LIB_FILES
CHECK_LIB_FILES = LIB_FILES="$$($(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=build/flow FLOW_HOME=$(FLOW_HOME) print-$(CHECK_LIBS) | sed 's/^$(CHECK_LIBS): //')"

.PHONY: check_vt check_vt_case check_clock check_clock_case check_clock_gate_case gap_crossings gap_crossings_case

$(CHECK_DIR):
	mkdir -p $@

# Bad case for check_vt: about a third of the logic cells swapped to their
# SLVT twins in memory, then the check itself
define check_vt_case_tcl
read_db $$::env(CHECK_ODB)
set logic {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$$inst getMaster] getType] eq "CORE"} {
    lappend logic $$inst
  }
}
set target [expr {[llength $$logic] * 35 / 100}]
set swapped 0
foreach inst $$logic {
  if {$$swapped >= $$target} {
    break
  }
  if {![regsub {_ASAP7_75t_(R|L)$$} [[$$inst getMaster] getName] _ASAP7_75t_SL twin]} {
    continue
  }
  set master [[ord::get_db] findMaster $$twin]
  if {$$master ne "NULL" && [$$inst swapMaster $$master]} {
    incr swapped
  }
}
puts "case: $$swapped of [llength $$logic] logic cells swapped to SLVT"
source scripts/check_vt.tcl
endef

# Bad case for check_clock: one SRAM's clock delayed by four delay cells in
# series, so that it captures its inputs late
define check_clock_case_tcl
read_db $$::env(CHECK_ODB)
set block [ord::get_db_block]
foreach inst [$$block getInsts] {
  if {[[$$inst getMaster] isBlock]} {
    set sram $$inst
    break
  }
}
set pin [$$sram findITerm clk]
set net [$$pin getNet]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
lassign [$$sram getLocation] x y
$$pin disconnect
for {set index 0} {$$index < 4} {incr index} {
  set delay [odb::dbInst_create $$block $$master case_clock_delay_$$index]
  $$delay setLocation $$x $$y
  $$delay setPlacementStatus PLACED
  [$$delay findITerm A] connect $$net
  set net [odb::dbNet_create $$block case_clock_delay_$$index]
  [$$delay findITerm Y] connect $$net
}
$$pin connect $$net
puts "case: delayed [string map {\\ {}} [$$sram getName]]/clk by four HB4xp67 cells"
source scripts/check_clock.tcl
endef

check_vt: | $(CHECK_DIR)
	set -o pipefail; $(CHECK_OPENROAD) scripts/check_vt.tcl 2>&1 | tee $(CHECK_DIR)/check_vt.log

check_vt_case: | $(CHECK_DIR)
	$(file >$(CHECK_DIR)/check_vt_case.tcl,$(check_vt_case_tcl))
	set -o pipefail; ! $(CHECK_OPENROAD) $(CHECK_DIR)/check_vt_case.tcl 2>&1 | tee $(CHECK_DIR)/check_vt_case.log
	grep -q '^FAIL SLVT share' $(CHECK_DIR)/check_vt_case.log

check_clock: | $(CHECK_DIR)
	set -o pipefail; $(CHECK_LIB_FILES) $(CHECK_OPENROAD) scripts/check_clock.tcl 2>&1 \
	  | grep -v STA-1212 | tee $(CHECK_DIR)/check_clock.$(CHECK_CORNER).log

# The case must fail on hold at the inputs of the SRAM that was delayed.
check_clock_case: | $(CHECK_DIR)
	$(file >$(CHECK_DIR)/check_clock_case.tcl,$(check_clock_case_tcl))
	set -o pipefail; ! $(CHECK_LIB_FILES) $(CHECK_OPENROAD) $(CHECK_DIR)/check_clock_case.tcl 2>&1 \
	  | grep -v STA-1212 | tee $(CHECK_DIR)/check_clock_case.$(CHECK_CORNER).log
	log=$(CHECK_DIR)/check_clock_case.$(CHECK_CORNER).log; \
	sram=$$(sed -n 's|^case: delayed \(.*\)/clk by .*|\1|p' $$log); \
	test -n "$$sram" && grep '^FAIL SRAM input hold at .*: worst -[0-9.]* ps at ' $$log | grep -qF " ps at $$sram/"

# Bad case for the clock gates' nets: one gate moved 100 um east of where
# the tree put it, off its net's other pins
define check_clock_gate_case_tcl
read_db $$::env(CHECK_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$$inst getMaster] getName]]} {
    set gate $$inst
    break
  }
}
lassign [$$gate getLocation] x y
$$gate setLocation [expr {$$x + 100 * [[ord::get_db_block] getDbUnitsPerMicron]}] $$y
puts "case: moved [string map {\\ {}} [$$gate getName]] 100 um east"
source scripts/check_clock.tcl
endef

# The case must fail on the clock gates' nets, at the gate that was moved.
check_clock_gate_case: | $(CHECK_DIR)
	$(file >$(CHECK_DIR)/check_clock_gate_case.tcl,$(check_clock_gate_case_tcl))
	set -o pipefail; ! $(CHECK_LIB_FILES) $(CHECK_OPENROAD) $(CHECK_DIR)/check_clock_gate_case.tcl 2>&1 \
	  | grep -v STA-1212 | tee $(CHECK_DIR)/check_clock_gate_case.$(CHECK_CORNER).log
	log=$(CHECK_DIR)/check_clock_gate_case.$(CHECK_CORNER).log; \
	gate=$$(sed -n 's|^case: moved \(.*\) 100 um east$$|\1|p' $$log); \
	test -n "$$gate" && grep -F "  wide gate net: $$gate on " $$log | grep -q . && grep -q '^FAIL clock gates: ' $$log

# Nets across the central gap's edges by bus, and cells in the gap by unit
GAP_ODB ?= build/flow/results/asap7/sf_slice/base/3_place.odb

gap_crossings: | $(CHECK_DIR)
	set -o pipefail; GAP_ODB=$(GAP_ODB) GAP_OUT=$(CHECK_DIR)/gap_crossings.txt \
	  openroad -threads 2 -no_init -no_splash -exit scripts/gap_crossings.tcl 2>&1 | tee $(CHECK_DIR)/gap_crossings.log

# The measurement must fail on a database that does not exist
gap_crossings_case: | $(CHECK_DIR)
	set -o pipefail; ! GAP_ODB=$(CHECK_DIR)/missing.odb openroad -no_init -no_splash -exit scripts/gap_crossings.tcl 2>&1 \
	  | tee $(CHECK_DIR)/gap_crossings_case.log
	grep -q '^FAIL no readable database' $(CHECK_DIR)/gap_crossings_case.log
