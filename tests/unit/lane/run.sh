#!/usr/bin/env bash
# Correlator lane unit test
set -euo pipefail
export PYTHONDONTWRITEBYTECODE=1

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-${TMPDIR:-/tmp}/ncm_unit_lane}
jobs=${JOBS:-2}
seeds=${SEEDS:-1 2 3}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# The kit's clock-gate model does not build in Verilator: CELL_MODELS names
# a behavioural model of sg13g2_slgcp_1 kept outside the repository.
: "${CELL_MODELS:?set CELL_MODELS to a Verilator model of sg13g2_slgcp_1}"

mkdir -p "$build"

echo "lane: checking the generated tables"
python3 "$root/rtl/gen/ncm_lane_tables.py" --check

sources=("$root"/rtl/ncm_lane.sv "$root"/rtl/ncm_lane_threshold.sv "$root"/rtl/ncm_strip.sv
         "$root"/rtl/ncm_zc_rom.sv "$root"/rtl/ncm_butterfly.sv "$root"/rtl/ncm_butterfly_multiply.sv
         "$root"/rtl/ncm_twiddle.sv "$root"/rtl/ncm_twiddle_rom.sv "$root"/rtl/ncm_peak_search.sv
         "$root"/rtl/ncm_clock_gate.sv "$root"/rtl/ncm_sram_64x64.sv
         "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

echo "lane: building lane_tb"
verilator --binary --timing -j "$jobs" --timescale 1ns/1ps +define+FUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style --top-module lane_tb \
  -Mdir "$build/obj_lane_tb" -o lane_tb "${sources[@]}" $CELL_MODELS "$here/lane_tb.sv" \
  > "$build/lane_tb.build.log" 2>&1 \
  || { echo "lane: lane_tb did not build, see $build/lane_tb.build.log"; exit 1; }

passed=0
failed=0
for seed in $seeds; do
  echo "lane: seed $seed, writing rounds"
  python3 "$here/gen_rounds.py" "$build/seed$seed" --seed "$seed" > "$build/seed$seed.rounds.log"
  tail -1 "$build/seed$seed.rounds.log"
  echo "lane: seed $seed, simulating"
  if (cd "$build/seed$seed" && "$build/obj_lane_tb/lane_tb" +verilator+seed+"$seed" +rounds=rounds.hex | tee lane_tb.log) \
     && grep -q "^[0-9]* passed, 0 failed" "$build/seed$seed/lane_tb.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
