#!/usr/bin/env bash
# Unit checks for the mutants that the top-level bench cannot see
set -uo pipefail
export PYTHONDONTWRITEBYTECODE=1

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:?give the build folder}
rtl=$(cd "${2:-$root/rtl}" && pwd)
make=${MAKE:-make}

# MODELS names the kit's cell and SRAM models, as the Makefile lists them.
: "${MODELS:?set MODELS to the cell and SRAM models of the kit}"

mkdir -p "$build"
build=$(cd "$build" && pwd)
failures=0

# Each bench runs on the RTL, where it must pass, and on a copy with its
# mutant, where it must fail.
# bench, its mutant, and the RTL files it needs
benches=(
  "sram_64x64_tb 8 ncm_clock_gate.sv ncm_sram_64x64.sv"
  "clock_gate_tb 18 ncm_clock_gate.sv"
  "lane_threshold_tb 95 ncm_lane_threshold.sv"
)

# Simulate one bench: the bench first, so that the RTL takes its time scale
simulate() {
  local bench=$1
  local folder=$2
  shift 2
  mkdir -p "$folder"
  printf '%s\n' +define+FUNCTIONAL "$here/$bench.sv" "$@" $MODELS > "$folder/files.f"
  "$make" --no-print-directory -C "$root" unit-sim UNIT_FILES="$folder/files.f" UNIT_TOP="$bench" \
    > "$folder/sim.log" 2>&1
  local status=$?
  [ $status -eq 0 ] && grep -q "^$bench: PASS" "$folder/sim.log"
}

# Print the first error a bench reported
first_error() {
  grep -m 1 -E "error|FAIL|watchdog" "$1" | sed 's/^/    /'
}

for entry in "${benches[@]}"; do
  read -r bench number files <<< "$entry"

  # run on the RTL
  sources=()
  for file in $files; do
    sources+=("$rtl/$file")
  done
  if simulate "$bench" "$build/$bench/rtl" "${sources[@]}"; then
    echo "mutant-tests: $bench on the RTL: passed"
  else
    echo "mutant-tests: $bench on the RTL: FAILED, log in $build/$bench/rtl/sim.log"
    first_error "$build/$bench/rtl/sim.log"
    failures=$((failures + 1))
  fi

  # run with the mutant in a copy of its file
  folder=$build/$bench/mutant$number
  if ! place=$(python3 "$here/mutate.py" "$number" "$rtl" "$folder/rtl"); then
    echo "mutant-tests: $bench with mutant $number: not applied"
    failures=$((failures + 1))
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
  if simulate "$bench" "$folder" "${sources[@]}"; then
    echo "mutant-tests: $bench with mutant $number: PASSED, the mutant survives (${place#*: })"
    failures=$((failures + 1))
  else
    echo "mutant-tests: $bench with mutant $number: failed, caught (${place#*: })"
    first_error "$folder/sim.log"
  fi
done

echo "mutant-tests: $failures of ${#benches[@]} benches missed their mutant or failed on the RTL"
[ "$failures" -eq 0 ]
