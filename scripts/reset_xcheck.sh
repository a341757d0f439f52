#!/usr/bin/env bash
# Four-state reset check of the synthesized netlist
set -u
cd "$(dirname "$0")/.."
start=$SECONDS

# Netlist and optional reset edit
netlist=${1:-build/flow/results/asap7/sf_slice/base/1_2_yosys.v}
edit=${2:-}

fail() {
  echo "reset_xcheck: FAILED, $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || fail "missing tool $tool"
done
for file in "$netlist" $edit; do
  [ -f "$file" ] || fail "missing file $file"
done

# Work folder, one per input
if [ -n "$edit" ]; then
  work=build/sim/reset_xcheck/$(basename "$edit" .txt)
else
  work=build/sim/reset_xcheck/$(basename "$netlist" .v)
fi
rm -rf "$work"
mkdir -p "$work"

# Netlist copy with the edit
if [ -n "$edit" ]; then
  python3 scripts/reset_edit.py "$netlist" "$edit" "$work/netlist.v" || fail "could not apply $edit"
  netlist=$work/netlist.v
fi

# Icarus build on the kit's models
# Icarus cannot take the kit's ifnone on edge-sensitive paths and says so
# for each one. The specify blocks carry no delays, so those lines are
# dropped from the log shown here.
scripts/sim_cells.sh kit "$work/cells.v" || fail "could not write the cell models"
iverilog -g2012 -s reset_xcheck_tb -o "$work/sim.vvp" \
  tb/reset_xcheck_tb.sv "$netlist" "$work/cells.v" \
  tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v \
  >"$work/build.log" 2>&1 \
  || { grep -v 'sorry: ifnone' "$work/build.log" | tail -20; fail "Icarus build failed (see $work/build.log)"; }

# Simulation
timeout 600 vvp -n "$work/sim.vvp" >"$work/sim.log" 2>&1 \
  || { tail -5 "$work/sim.log"; fail "simulation failed (see $work/sim.log)"; }
grep -E '^(UNKNOWN|FAIL|reset_xcheck)' "$work/sim.log"
summary=$(grep -E '^reset_xcheck: [0-9]+ passed, [0-9]+ failed$' "$work/sim.log") \
  || fail "the simulation ended without a summary"
echo "reset_xcheck: $netlist in $((SECONDS - start)) s"
[[ $summary == *" 0 failed" ]]
