# Simulation checks beside the sign-off bench, run from the repository root

SIM_RESULTS   = build/flow/results/asap7/sf_slice/base
SCAN_ODB      ?= $(SIM_RESULTS)/3_place.odb
RESET_NETLIST ?= $(SIM_RESULTS)/1_2_yosys.v

.PHONY: scan_flush scan_flush_case reset_xcheck reset_xcheck_case bench_ways16 bench_reset_monitor

# Shift through every chain of the database against its table
scan_flush:
	mkdir -p build/sim
	scripts/scan_flush.sh $(SCAN_ODB)

# The check must fail on a chain with one flop taken out, and on that chain
scan_flush_case:
	mkdir -p build/sim
	! scripts/scan_flush.sh $(SCAN_ODB) tests/cases/scan_chain_skip.tsv
	grep -q '^FAIL chain 7:' build/sim/scan_flush/scan_chain_skip/compare.log

# No control output unknown after reset, in four-state simulation
reset_xcheck:
	mkdir -p build/sim
	scripts/reset_xcheck.sh $(RESET_NETLIST)

# The check must fail when the reset sweep flag has no reset
reset_xcheck_case:
	mkdir -p build/sim
	! scripts/reset_xcheck.sh $(RESET_NETLIST) tests/cases/sweep_active_no_reset.txt
	grep -q '^FAIL lookup_req_ready' build/sim/reset_xcheck/sweep_active_no_reset/sim.log

# Bench builds beside the sign-off one, each with its own defines. The long
# test process compiles for minutes with C++ optimization, so they have none.
BENCH_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -j 8 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module sf_slice_tb

# $(call bench_runs,folder,defines,runs): build, then each run must end with BENCH PASS
define bench_runs
	command -v verilator > /dev/null || { echo "$@: verilator not found"; exit 1; }
	command -v python3 > /dev/null || { echo "$@: python3 not found"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)
	rtl=$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') && \
	verilator $(BENCH_FLAGS) $(2) --Mdir $(1)/obj -o simv $$rtl tb/sf_ref_model.sv tb/sf_slice_tb.sv tb/models/*.v \
	  > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
	for run in $(3); do \
	  log=$(1)/$${run#+test=}.log; \
	  $(1)/obj/simv +verilator+seed+1 $$run +period_ns=0.943 > $$log 2>&1; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1); \
	  echo "$@ $$run: $$last"; \
	  [ "$$last" = "BENCH PASS" ] || exit 1; \
	done
endef

# 16 ways a set, where ERR_INJECT can name ways 12 to 15
bench_ways16:
	$(call bench_runs,build/sim/bench_ways16,+define+BENCH_WAYS=16,+test=inject16 +test=opcodes +test=pipeline +test=one_bank)

# The monitor of the slice's reset crossings, which reaches inside the design
bench_reset_monitor:
	$(call bench_runs,build/sim/bench_reset_monitor,+define+BENCH_RESET_MONITOR,+test=reset_edges)
