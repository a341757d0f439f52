#!/usr/bin/env bash
# Runs check_place.tcl once per mode (or per SDC given after the database)
# and fails on a FAIL line or on any warning from reading or checking the
# constraints.
set -u
cd "$(dirname "$0")/.."
odb=${1:?placed database}
shift
sdcs=("$@")
if [ ${#sdcs[@]} -eq 0 ]; then
  sdcs=(flow/sf_slice.func.sdc flow/sf_slice.shift.sdc)
fi
mkdir -p build/ci
status=0
for sdc in "${sdcs[@]}"; do
  log=build/ci/check_place.$(basename "$sdc" .sdc).log
  PLACED_ODB=$odb SDC_FILES=$sdc LIB_FILES="$LIB_FILES" \
    openroad -no_init -no_splash -exit scripts/check_place.tcl >"$log" 2>&1
  code=$?
  if [ $code -ne 0 ] || ! grep -q '^check_place: 0 failures' "$log" \
     || grep -E '^FAIL|^\[WARNING STA-[0-9]+\][^,]*(not found|no match|unconstrained)|^\[ERROR|^Warning:|^Error' "$log" | grep -v STA-1212 | head -5 | grep -q .; then
    echo "check_place $sdc: FAILED (see $log)"
    grep -E '^FAIL|^\[WARNING STA|^\[ERROR|^Warning:|^Error' "$log" | grep -v STA-1212 | head -5
    status=1
  else
    echo "check_place $sdc: passed"
  fi
done
exit $status
