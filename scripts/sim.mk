# Gate-level simulation checks, run from the repository root

SIM_RESULTS   = build/flow/results/asap7/sf_slice/base
SCAN_ODB      ?= $(SIM_RESULTS)/3_place.odb
RESET_NETLIST ?= $(SIM_RESULTS)/1_2_yosys.v

.PHONY: scan_flush scan_flush_case reset_xcheck reset_xcheck_case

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
