#!/usr/bin/env bash
# Sequencer, register file and AXI slave unit tests
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-${TMPDIR:-/tmp}/ncm_unit_seq}
jobs=${JOBS:-2}
lanes_list=${LANES_LIST:-4 5 2}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# The kit's clock-gate model does not build in Verilator: CELL_MODELS names
# a behavioural model of sg13g2_slgcp_1 kept outside the repository.
: "${CELL_MODELS:?set CELL_MODELS to a Verilator model of sg13g2_slgcp_1}"

sources=("$CELL_MODELS"
         "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
         "$root"/rtl/ncm_clock_gate.sv "$root"/rtl/ncm_reset_sync.sv "$root"/rtl/ncm_sram_64x64.sv
         "$root"/rtl/ncm_cand_list.sv "$root"/rtl/ncm_seq_control.sv "$root"/rtl/ncm_seq.sv
         "$root"/rtl/ncm_axil.sv
         "$here"/seq_unit_pkg.sv "$here"/seq_lane_model.sv "$here"/seq_estimator_model.sv
         "$here"/seq_tb.sv)

mkdir -p "$build"
passed=0
failed=0

for lanes in $lanes_list; do
  echo "run: building the bench with LANES=$lanes"
  if ! verilator --binary --timing -j "$jobs" --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
         +define+FUNCTIONAL -GLANES="$lanes" --top-module seq_tb \
         --Mdir "$build/lanes$lanes" -o seq_tb "${sources[@]}" > "$build/build_lanes$lanes.log" 2>&1; then
    cat "$build/build_lanes$lanes.log"
    exit 1
  fi

  # either phase of axi_clk against clk
  for phase in 0 1; do
    log=$build/run_lanes${lanes}_phase$phase.log
    echo "run: LANES=$lanes, axi_clk phase $phase"
    "$build/lanes$lanes/seq_tb" +axi_phase="$phase" +verilator+error+limit+20 > "$log" 2>&1 || true
    grep -E "^(occasion|reset|axi|registers):|FAIL|Error" "$log" || true
    if grep -q "^SEQ UNIT PASS" "$log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
