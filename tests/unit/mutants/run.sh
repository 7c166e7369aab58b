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
# list each bench, its mutant and the RTL files it needs
benches=(
  "sram_64x64_tb 8 ncm_clock_gate.sv ncm_sram_64x64.sv"
  "clock_gate_tb 18 ncm_clock_gate.sv"
  "lane_threshold_tb 95 ncm_lane_threshold.sv"
)

# Simulate one bench, listed first so that the RTL takes its time scale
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

# Mutant 102 changes when pending_k loads, and no lane input sequence makes
# the lane read a different value from it. Prove that instead of a bench,
# and check that the same proof fails on a load that does differ.
lane_files=(ncm_lane.sv ncm_lane_threshold.sv ncm_strip.sv ncm_zc_rom.sv ncm_butterfly.sv
            ncm_butterfly_multiply.sv ncm_twiddle.sv ncm_twiddle_rom.sv ncm_peak_search.sv
            ncm_clock_gate.sv ncm_sram_64x64.sv)
proof=$build/lane_pending
rm -rf "$proof"
mkdir -p "$proof/files"

# gather the lane, the cell models and the check
for file in "${lane_files[@]}"; do
  cp "$rtl/$file" "$proof/files/"
done
cp "$root/tests/models/sg13g2_slgcp_1.v" "$here/lane_pending.sv" "$proof/files/"
for model in $MODELS; do
  case $(basename "$model") in
    RM_IHPSG13_1P_64x64_c2_bm_bist.v | RM_IHPSG13_1P_core_behavioral_bm_bist.v) cp "$model" "$proof/files/" ;;
  esac
done
printf '%s\n' "${lane_files[@]}" sg13g2_slgcp_1.v lane_pending.sv > "$proof/files/lane.f"

# confirm that the lane still holds the text of the mutant
if ! place=$(python3 "$here/mutate.py" 102 "$rtl" "$proof/mutant"); then
  echo "mutant-tests: lane_pending proof of mutant 102: not applied"
  failures=$((failures + 1))
fi

# run the proof and its control
sby -f -d "$proof/proof" "$here/lane_pending.sby" proof > "$proof/proof.log" 2>&1
status=$(grep -o "DONE ([A-Z]*" "$proof/proof.log" | tail -1)
if [ "$status" = "DONE (PASS" ]; then
  echo "mutant-tests: lane_pending proof of mutant 102: proved, the lane reads the same pending index with it (${place#*: })"
else
  echo "mutant-tests: lane_pending proof of mutant 102: not proved (${status#DONE (}), log in $proof/proof.log"
  failures=$((failures + 1))
fi
grep -E "Property proved|failed assertion" "$proof/proof.log" | sed 's/^.*engine_0: /    /'

sby -f -d "$proof/control" "$here/lane_pending.sby" control > "$proof/control.log" 2>&1
status=$(grep -o "DONE ([A-Z]*" "$proof/control.log" | tail -1)
if [ "$status" = "DONE (FAIL" ]; then
  echo "mutant-tests: lane_pending control: failed as it must"
else
  echo "mutant-tests: lane_pending control: did not fail (${status#DONE (}), log in $proof/control.log"
  failures=$((failures + 1))
fi
grep -E "failed assertion" "$proof/control.log" | sed 's/^.*summary: */    /'

echo "mutant-tests: $failures failures"
[ "$failures" -eq 0 ]
