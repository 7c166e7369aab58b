#!/usr/bin/env bash
# Testbench at another lane count
# Usage: scripts/bench_lanes.sh LANES BUILD_DIR [RUN ...]
set -euo pipefail

lanes=$1
build=$2
shift 2
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload ties)
fi

# Copy the RTL with the lane count changed in the top's default
rm -rf "$build" && mkdir -p "$build/rtl"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
for file in $files; do
  cp "$file" "$build/rtl/"
done
sed -i -e "s/parameter int LANES = 4/parameter int LANES = $lanes/" "$build/rtl/ncm.sv"
grep -q "parameter int LANES = $lanes" "$build/rtl/ncm.sv"

# Build the testbench
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
echo "bench_lanes: building the testbench at LANES = $lanes"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top ncm_tb \
  -Mdir "$build/obj" -o simv -j 4 +define+FUNCTIONAL \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tests/models/sg13g2_slgcp_1.v \
  $(for file in $files; do echo "$build/rtl/$(basename "$file")"; done) tb/ncm_tb.sv \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

# Run each case and keep its verdict
passed=0
failed=0
for run in "${runs[@]}"; do
  log="$build/$run.log"
  "$build/obj/simv" "+test=$run" +verilator+error+limit+1000 +period_ns=6.51 > "$log" 2>&1 || true
  grep -E "^FIGURE" "$log" || true
  if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "bench_lanes: LANES=$lanes $run passed"
    passed=$((passed + 1))
  else
    echo "bench_lanes: LANES=$lanes $run FAILED, log in $log"
    failed=$((failed + 1))
  fi
done
echo "bench_lanes: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
