#!/usr/bin/env bash
# Landing checks: lock, RTL and testbench with mutants and coverage, the flow
# through global placement, the early sign-off on the placed database, and
# the floorplan and scan targets.
set -u
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci

# A step writes its log and its status; the tally at the end reads them all.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"build/ci/$name.log" 2>&1; then
    echo "passed" >"build/ci/$name.status"
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    echo "FAILED" >"build/ci/$name.status"
    echo "--- $name FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
    tail -n 40 "build/ci/$name.log"
  fi
}

# A run that ends FAIL or ERROR exits non-zero; OPEN and PARTIAL leave the
# verdict line to show what is still pending.
signoff_step() {
  local log=$1
  shift
  signoff run "$@" | tee "$log"
  local status=${PIPESTATUS[0]}
  grep -E '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log" >/dev/null && [ "$status" -eq 0 ]
}

placed=build/flow/results/asap7/sf_slice/ci/3_3_place_gp.odb
netlist=build/flow/results/asap7/sf_slice/ci/1_2_yosys.v

# tools
step tools bash -c 'for tool in signoff yosys openroad verilator iverilog klayout; do command -v $tool || { echo "missing: $tool"; exit 1; }; done'

# The bench, mutants and coverage need only the RTL, so they run beside the
# flow.
step function signoff_step build/ci/function.verdict signoff/sf_slice.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_function &
function_job=$!

# flow through global placement, with its own checks
step place make place_ci
step place_checks make check_place PLACED_ODB=$placed
step place_checks_bad_case make check_place_case PLACED_ODB=$placed

# early sign-off on the placed database, beside the simulations
step early signoff_step build/ci/early.verdict signoff/sf_slice.toml --early $placed --out build/signoff/ci_early &
early_job=$!

# floorplan and scan targets, and the check seen failing on a bad case
ci_results=build/flow/results/asap7/sf_slice/ci
step floorplan make check_floorplan CHECK_RESULTS=$ci_results CHECK_PLACED=$placed
step floorplan_bad_case make check_floorplan_case CHECK_RESULTS=$ci_results CHECK_PLACED=$placed

# SLVT share of the placed cells
step slvt make check_vt CHECK_ODB=$placed
step slvt_bad_case make check_vt_case CHECK_ODB=$placed

# scan shift through every chain, and the four-state reset simulation
step scan_flush make scan_flush SCAN_ODB=$placed
step scan_flush_bad_case make scan_flush_case SCAN_ODB=$placed
step reset_xcheck make reset_xcheck RESET_NETLIST=$netlist
step reset_xcheck_bad_case make reset_xcheck_case RESET_NETLIST=$netlist

# the bench builds with 16 ways and with the reset-crossing monitor
step bench_ways16 make bench_ways16
step bench_reset_monitor make bench_reset_monitor

wait $function_job $early_job

passed=$(grep -l '^passed' build/ci/*.status | wc -l)
failed=$(grep -l '^FAILED' build/ci/*.status | wc -l)
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 16 ]
