#!/usr/bin/env bash
# Clamp placement checks for the metal revision
# Usage: tests/clamp/run.sh BUILD_DIR FINAL_SOURCES M1_SOURCES
set -uo pipefail

build=${1:?give the build folder}
final=${2:?give the final revision sources}
m1=${3:?give the metal revision sources}
here=$(cd "$(dirname "$0")" && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
failures=0

make=${MAKE:-make}

# Each text change of the clamp module that its unit bench must catch
unit_mutants=(
  "-8'sd23;|-8'sd24;|lower bound one below -23"
  "8'sd40;|8'sd41;|upper bound one above +40"
  "code == NO_POWER;|1'b0;|-128 no longer kept"
  "logic signed [7:0] value;|logic [7:0] value;|codes compared as unsigned"
)

# Run the unit bench on one copy of the clamp module
run_unit() {
  local folder=$1
  mkdir -p "$folder"
  printf '%s\n' "$here/../unit/clamp/clamp_tb.sv" "$folder/ncm_averager_clamp.sv" > "$folder/files.f"
  "$make" --no-print-directory unit-sim UNIT_FILES="$folder/files.f" UNIT_TOP=clamp_tb > "$folder/sim.log" 2>&1 \
    && grep -q "^clamp_tb: PASS" "$folder/sim.log"
}

# The clamp module must pass its unit bench over all 256 codes
mkdir -p "$build/unit/rtl"
cp "$m1/rtl/ncm_averager_clamp.sv" "$build/unit/rtl/"
if run_unit "$build/unit/rtl"; then
  echo "clamp-tests: unit bench on the clamp: passed"
else
  echo "clamp-tests: unit bench on the clamp: FAILED, log in $build/unit/rtl/sim.log"
  failures=$((failures + 1))
fi

# Each mutated copy must fail it
number=0
for entry in "${unit_mutants[@]}"; do
  IFS='|' read -r old new change <<< "$entry"
  number=$((number + 1))
  folder=$build/unit/mutant$number
  mkdir -p "$folder"
  OLD=$old NEW=$new python3 -c '
import os, sys
text = open(sys.argv[1]).read()
if text.count(os.environ["OLD"]) != 1:
    sys.exit("not once")
open(sys.argv[2], "w").write(text.replace(os.environ["OLD"], os.environ["NEW"]))
' "$m1/rtl/ncm_averager_clamp.sv" "$folder/ncm_averager_clamp.sv" || {
    echo "clamp-tests: unit mutant $number ($change): not applied"
    failures=$((failures + 1))
    continue
  }
  if run_unit "$folder"; then
    echo "clamp-tests: unit mutant $number ($change): PASSED, the bench misses it"
    failures=$((failures + 1))
  else
    echo "clamp-tests: unit mutant $number ($change): failed, caught"
    grep -m 1 "error at code" "$folder/sim.log" | sed "s/^/    /"
  fi
done

# Build the metal revision's testbench on one RTL folder and run its SINR
# run, which holds the clamp cases
run_bench() {
  local name=$1
  local rtl=$2
  local folder=$build/$name
  mkdir -p "$folder"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top ncm_tb \
    -Mdir "$folder/obj" -o simv -j 4 +define+FUNCTIONAL \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tests/models/sg13g2_slgcp_1.v \
    "$rtl"/*.sv "$m1/tb/ncm_tb.sv" > "$folder/build.log" 2>&1 || { tail -20 "$folder/build.log"; return 2; }
  "$folder/obj/simv" +test=sinr +verilator+error+limit+1000 +period_ns=6.51 > "$folder/sinr.log" 2>&1
  grep -q "^BENCH PASS" "$folder/sinr.log" && ! grep -q "BENCH FAIL" "$folder/sinr.log"
}

# Print the first mismatch of a run and the clamp cases' counts
first_error() {
  grep -m 1 -E "read 0x.*expected|outside|watchdog" "$1" | sed "s/^/    /"
  grep -E "clamp_(low|high): table" "$1" | sed "s/^.*\] /    /"
}

# The metal revision must pass
if run_bench m1 "$m1/rtl"; then
  echo "clamp-tests: ncm_sinr_m1 passed"
else
  echo "clamp-tests: ncm_sinr_m1 FAILED, log in $build/m1/sinr.log"
  first_error "$build/m1/sinr.log"
  failures=$((failures + 1))
fi

# No clamp, or a clamp on the table word or the read path, must fail
for variant in none read_path table_word; do
  if ! python3 "$here/misplace.py" "$variant" "$final/rtl" "$m1/rtl/ncm_averager_clamp.sv" "$build/$variant/rtl" \
      > /dev/null; then
    echo "clamp-tests: clamp $variant not applied"
    failures=$((failures + 1))
    continue
  fi
  run_bench "$variant" "$build/$variant/rtl"
  status=$?
  if [ $status -eq 0 ]; then
    echo "clamp-tests: clamp $variant PASSED, the cases miss it"
    failures=$((failures + 1))
  elif [ $status -eq 2 ]; then
    echo "clamp-tests: clamp $variant did not build, log in $build/$variant/build.log"
    failures=$((failures + 1))
  else
    echo "clamp-tests: clamp $variant failed, caught"
    first_error "$build/$variant/sinr.log"
  fi
done

echo "clamp-tests: $failures failures"
[ "$failures" -eq 0 ]
