#!/usr/bin/env bash
# Scan shift check of a placed or later database against its chain table
set -u
cd "$(dirname "$0")/.."
start=$SECONDS

# Database, optional link edit and chain table
odb=${1:-build/flow/results/asap7/sf_slice/base/3_place.odb}
edit=${2:-}
chains=${SCAN_CHAINS:-$(dirname "$odb")/scan_chains.tsv}

fail() {
  echo "scan_flush: FAILED, $*"
  exit 1
}

for tool in openroad yosys verilator python3; do
  command -v $tool >/dev/null || fail "missing tool $tool"
done
for file in "$odb" "$chains" $edit; do
  [ -f "$file" ] || fail "missing file $file"
done

# Work folder, one per input
if [ -n "$edit" ]; then
  work=build/sim/scan_flush/$(basename "$edit" .tsv)
else
  work=build/sim/scan_flush/$(basename "$odb" .odb)
fi
rm -rf "$work"
mkdir -p "$work"

# Netlist and cell models
SCAN_ODB=$odb SCAN_NETLIST=$work/netlist.v SCAN_CHAINS=$chains SCAN_EDIT=$edit \
  timeout 300 openroad -no_init -no_splash -threads 2 -exit scripts/scan_netlist.tcl >"$work/netlist.log" 2>&1 \
  || { tail -5 "$work/netlist.log"; fail "could not write the netlist (see $work/netlist.log)"; }
grep '^scan edit' "$work/netlist.log"
scripts/sim_cells.sh liberty "$work/cells.v" || fail "could not write the cell models"

# Clock gates
# The tree stage swaps every gate to another drive and Vt, so each master
# in the netlist gets a renamed copy of the repository's ICGx1 model.
for master in $(grep -o 'ICGx[0-9]*_ASAP7_75t_[A-Z]*' "$work/netlist.v" | sort -u); do
  sed "s/\bICGx1_ASAP7_75t_R\b/$master/" tb/models/ICGx1_ASAP7_75t_R.v
done >"$work/clock_gates.v"

# Verilator build
# Verilator is used because it shifts the full netlist in well under a
# second, where Icarus takes over two minutes. Two-state values are enough,
# since every compared bit has been shifted in from a port.
timeout 600 verilator --binary --timing --top-module scan_flush_tb -Mdir "$work/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -j 2 --verilate-jobs 2 --build-jobs 2 -CFLAGS -O1 \
  tb/scan_flush_tb.sv "$work/netlist.v" "$work/cells.v" \
  "$work/clock_gates.v" tb/models/fakeram_256x128.v \
  >"$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "Verilator build failed (see $work/build.log)"; }

# Shift
# The run lasts the longest chain plus enough shifts to compare the pattern.
longest=$(awk -F'\t' '$1 ~ /^[0-9]+$/ { count[$1]++ } END { for (chain in count) if (count[chain] > longest) longest = count[chain]; print longest + 0 }' "$chains")
cycles=$((longest + 128))
timeout 300 "$work/obj/Vscan_flush_tb" +cycles=$cycles +log="$work/shift.log" >"$work/sim.log" 2>&1 \
  || { tail -5 "$work/sim.log"; fail "simulation failed (see $work/sim.log)"; }
[ "$(wc -l <"$work/shift.log")" -eq "$cycles" ] || fail "the shift record is incomplete"

# Compare
python3 scripts/scan_flush.py "$chains" "$work/shift.log" | tee "$work/compare.log"
status=${PIPESTATUS[0]}
echo "scan_flush: $cycles shifts on $odb${edit:+ with $edit} in $((SECONDS - start)) s"
exit $status
