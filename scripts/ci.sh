#!/usr/bin/env bash
# Landing checks: lock, RTL and testbench with mutants, the flow through
# global placement, the early sign-off on the placed database, and the
# floorplan and scan targets.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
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

# tools
step tools bash -c 'for tool in signoff yosys openroad verilator iverilog klayout; do command -v $tool || { echo "missing: $tool"; exit 1; }; done'

# lock, design, bench, mutants
step function signoff_step build/ci/function.verdict signoff/sf_slice.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_function

# flow through global placement, with its own checks
step place make place
step place_checks make check_place
step place_checks_bad_case make check_place_case

# early sign-off on the placed database
step early signoff_step build/ci/early.verdict signoff/sf_slice.toml --early build/flow/results/asap7/sf_slice/base/3_place.odb --out build/signoff/ci_early

# floorplan and scan targets, and the check seen failing on a bad case
step floorplan make check_floorplan
step floorplan_bad_case make check_floorplan_case

# SLVT share of the placed cells
placed=build/flow/results/asap7/sf_slice/base/3_place.odb
step slvt make check_vt CHECK_ODB=$placed
step slvt_bad_case make check_vt_case CHECK_ODB=$placed

# scan shift through every chain, and the four-state reset simulation
step scan_flush make scan_flush
step scan_flush_bad_case make scan_flush_case
step reset_xcheck make reset_xcheck
step reset_xcheck_bad_case make reset_xcheck_case

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
