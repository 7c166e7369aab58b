#!/usr/bin/env bash
# Loop, peak search and gate benches of the speed grade
set -uo pipefail
export PYTHONDONTWRITEBYTECODE=1

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:?give the build folder}
rtl=$(cd "${2:?give the speed grade RTL folder}" && pwd)
make=${MAKE:-make}
seed=${SEED:-1}

# MODELS names the kit's cell and SRAM models, as the Makefile lists them.
: "${MODELS:?set MODELS to the cell and SRAM models of the kit}"

mkdir -p "$build"
build=$(cd "$build" && pwd)
passed=0
failed=0
started=$SECONDS

# list each bench and the RTL files it needs
lane_files="ncm_lane.sv ncm_lane_threshold.sv ncm_strip.sv ncm_zc_rom.sv ncm_butterfly.sv ncm_butterfly_multiply.sv
  ncm_twiddle.sv ncm_twiddle_rom.sv ncm_peak_search.sv ncm_clock_gate.sv ncm_sram_64x64.sv"
gate_files="ncm_seq.sv ncm_seq_control.sv ncm_cand_list.sv ncm_sram_64x64.sv ncm_averager.sv ncm_averager_term.sv
  ncm_averager_energy.sv ncm_averager_tree.sv ncm_averager_clamp.sv ncm_db_code.sv ncm_clock_gate.sv"
benches=(
  "loop_tb $(echo $lane_files)"
  "peak_tb ncm_peak_search.sv ncm_clock_gate.sv"
  "gate_tb $(echo $gate_files)"
)

# The loop bench runs the lane unit test's rounds, whose results the lane
# reference model gives.
echo "grade-unit-tests: writing the lane rounds of seed $seed"
if ! python3 "$root/tests/unit/lane/gen_rounds.py" "$build/rounds" --seed "$seed" > "$build/rounds.log" 2>&1; then
  echo "grade-unit-tests: the rounds were not written, log in $build/rounds.log"
  echo "grade-unit-tests: 0 passed, 1 failed"
  exit 1
fi
tail -1 "$build/rounds.log" | sed 's/^/    /'

# Every bench draws its random choices from the seed. The gate bench takes
# the lanes and the estimator from the sequencer's unit bench, and the gate
# check from the low-power benches.
bench_files() {
  echo "$here/$1.sv" "+seed=$seed"
  case $1 in
    loop_tb)
      echo "+rounds=$build/rounds/rounds.hex"
      ;;
    gate_tb)
      echo "$root/tests/unit/lp/gate_check.sv" "$root/tests/unit/seq/seq_unit_pkg.sv" \
        "$root/tests/unit/seq/seq_lane_model.sv" "$root/tests/unit/seq/seq_estimator_model.sv"
      ;;
  esac
}

# Simulate one bench, listed first so that the RTL takes its time scale
simulate() {
  local bench=$1
  local folder=$2
  shift 2
  mkdir -p "$folder"
  printf '%s\n' +define+FUNCTIONAL $(bench_files "$bench") "$@" $MODELS > "$folder/files.f"
  "$make" -s --no-print-directory -C "$root" unit-sim UNIT_FILES="$folder/files.f" UNIT_TOP="$bench" \
    > "$folder/sim.log" 2>&1
  local status=$?
  [ $status -eq 0 ] && grep -q "^$bench: PASS" "$folder/sim.log"
}

# Print the first error a bench reported
first_error() {
  grep -v -E "^make" "$1" | grep -m 1 -E "error|FAIL|expected" | sed 's/^/    /'
}

for entry in "${benches[@]}"; do
  read -r bench files <<< "$entry"

  # run on the RTL, where the bench must pass
  sources=()
  for file in $files; do
    sources+=("$rtl/$file")
  done
  start=$SECONDS
  if simulate "$bench" "$build/$bench/rtl" "${sources[@]}"; then
    echo "grade-unit-tests: $bench on the RTL: passed ($((SECONDS - start)) s)"
    grep "^$bench: " "$build/$bench/rtl/sim.log" | grep -v -E "rounds from|PASS" | sed 's/^/    /'
    passed=$((passed + 1))
  else
    echo "grade-unit-tests: $bench on the RTL: FAILED, log in $build/$bench/rtl/sim.log"
    first_error "$build/$bench/rtl/sim.log"
    failed=$((failed + 1))
  fi

  # run with each of its mutants in a copy of the file, where it must fail
  for mutant in $(python3 "$here/mutants.py" --bench "$bench"); do
    folder=$build/$bench/$mutant
    if ! place=$(python3 "$here/mutants.py" "$mutant" "$rtl" "$folder/rtl"); then
      echo "grade-unit-tests: $bench with mutant $mutant: not applied"
      failed=$((failed + 1))
      continue
    fi
    mutated=$(basename "${place%%:*}")
    sources=()
    for file in $files; do
      if [ "$file" = "$mutated" ]; then
        sources+=("$folder/rtl/$file")
      else
        sources+=("$rtl/$file")
      fi
    done
    start=$SECONDS
    if simulate "$bench" "$folder" "${sources[@]}"; then
      echo "grade-unit-tests: $bench with mutant $mutant: PASSED, the mutant survives (${place#*, })"
      failed=$((failed + 1))
    else
      echo "grade-unit-tests: $bench with mutant $mutant: failed, caught ($((SECONDS - start)) s, ${place#*, })"
      first_error "$folder/sim.log"
      passed=$((passed + 1))
    fi
  done
done

echo "grade-unit-tests: all runs took $((SECONDS - started)) s"
echo "grade-unit-tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
