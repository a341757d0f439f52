#!/usr/bin/env bash
# Standard-cell models for gate-level simulation, written under build/
set -eu
kind=${1:?kit or liberty}
out=${2:?model file}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$(dirname "$out")"

case $kind in
  # Kit Verilog, four-state, for Icarus
  kit)
    # The kit ships RVT models only. The LVT and SLVT cells that timing
    # repair puts in have the same functions, so they get renamed copies.
    # The kit's ICGx1 is left out because the repository keeps its own model.
    rvt=$(mktemp)
    trap 'rm -f "$rvt"' EXIT
    for group in AO INVBUF OA SEQ SIMPLE; do
      awk '/^module ICGx1_ASAP7_75t_R /{skip = 1} !skip{print} skip && /^endmodule/{skip = 0}' \
        "$platform"/verilog/stdcell/asap7sc7p5t_${group}_RVT_TT_*.v
    done >"$rvt"
    {
      cat "$rvt"
      sed -E 's/(\w+)_ASAP7_75t_R\b/\1_ASAP7_75t_L/g' "$rvt"
      sed -E 's/(\w+)_ASAP7_75t_R\b/\1_ASAP7_75t_SL/g' "$rvt"
    } >"$out"
    ;;
  # Liberty functions, for Verilator, which cannot read the kit's primitives
  liberty)
    # Clock gates have no function that Yosys reads, so they are left out
    # and the repository's model of ICGx1 is used.
    reads=""
    for vt in RVT LVT SLVT; do
      for file in "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_TT_nldm_*.lib.gz \
                  "$platform"/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib; do
        reads+="read_liberty -ignore_miss_func -ignore_miss_dir $file; "
      done
    done
    yosys -q -p "$reads write_verilog -noattr $out"
    ;;
  *)
    echo "sim_cells: unknown kind $kind" >&2
    exit 1
    ;;
esac
