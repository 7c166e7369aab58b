#!/usr/bin/env bash
# Capture, distribution and NRS measurement unit tests
set -euo pipefail
export PYTHONDONTWRITEBYTECODE=1

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-${TMPDIR:-/tmp}/ncm_unit_est}
jobs=${JOBS:-2}
seed=${SEED:-1}
cases=${CASES:-20}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# The kit's clock-gate model does not build in Verilator: CELL_MODELS names
# a behavioural model of sg13g2_slgcp_1 kept outside the repository.
: "${CELL_MODELS:?set CELL_MODELS to a Verilator model of sg13g2_slgcp_1}"

mkdir -p "$build"
passed=0
failed=0

echo "run: checking the Gold jump-ahead table"
python3 "$here/gen_gold_masks.py" --check "$root/rtl/ncm_gold_jump.sv"

echo "run: writing vectors, seed $seed"
(cd "$here" && python3 gen_vectors.py "$build" --seed "$seed" --cases "$cases")

memories=("$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
est_rtl=("$root"/rtl/ncm_capture.sv "$root"/rtl/ncm_bcast.sv "$root"/rtl/ncm_nrs_est.sv
         "$root"/rtl/ncm_averager.sv "$root"/rtl/ncm_averager_term.sv "$root"/rtl/ncm_db_code.sv
         "$root"/rtl/ncm_gold_jump.sv "$root"/rtl/ncm_sram_256x32.sv "$root"/rtl/ncm_clock_gate.sv)

run_bench() {
  local bench=$1
  shift
  echo "run: building $bench"
  verilator --binary --timing -j "$jobs" --timescale 1ns/1ps +define+FUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" \
    -Mdir "$build/obj_$bench" -o "$bench" "$@" "$here/$bench.sv" > "$build/$bench.build.log" 2>&1 \
    || { echo "run: $bench did not build, see $build/$bench.build.log"; failed=$((failed + 1)); return; }
  echo "run: running $bench"
  if (cd "$build" && "./obj_$bench/$bench" | tee "$bench.log"); then
    if grep -q "PASSED" "$build/$bench.log"; then
      passed=$((passed + 1))
      return
    fi
  fi
  failed=$((failed + 1))
}

run_bench tb_db_code "$root/rtl/ncm_db_code.sv"
run_bench tb_capture "$root/rtl/ncm_capture.sv" "$root/rtl/ncm_sram_256x32.sv" "$root/rtl/ncm_clock_gate.sv" \
  "${memories[@]}" $CELL_MODELS
run_bench tb_est "${est_rtl[@]}" "${memories[@]}" $CELL_MODELS

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
