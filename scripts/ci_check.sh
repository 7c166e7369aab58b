#!/usr/bin/env bash
# Project checks for continuous integration
# Each step runs whatever the earlier ones gave, and the run fails at the end
# if any step failed. The function checks, which simulate on one or two
# threads, run beside the layout checks, whose flows take eight.
set -uo pipefail

build=${BUILD:-build}
mkdir -p "$build/ci"
results=$(cd "$build/ci" && pwd)/steps.txt
: > "$results"

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    echo "=== $name: passed in $((SECONDS - start)) s"
    echo "passed $name" >> "$results"
  else
    echo "=== $name: FAILED in $((SECONDS - start)) s"
    echo "FAILED $name" >> "$results"
  fi
}

# Check that a sign-off run left no failure outside the pending list
signoff_open() {
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" --out "$out" "$@" > "$out.log" 2>&1
  local status=$?
  grep -E "^(PASS|FAIL|OPEN|N/A|SKIP|SIGNOFF|figures| +(fail|note))" "$out.log"
  [ $status -eq 0 ] && ! grep -q "^SIGNOFF FAIL" "$out.log"
}

# The free-space check fails when asked for more than any disk holds
step disk-check-fault bash -c '! NCM_MIN_FREE_GB=1000000 scripts/disk_check.sh "$0"' "$build"

# Reference model and generated tables
step model-selftest python3 model/test_model.py
step model-cases python3 model/gen_cases.py --check
step lane-tables python3 rtl/gen/ncm_lane_tables.py --check
step gold-masks python3 tests/unit/est/gen_gold_masks.py --check rtl/ncm_gold_jump.sv

# Patched sources of the later revisions, made once before the two groups
step final-sources make BUILD="$build" final-sources
step m1-sources make BUILD="$build" m1-sources
step lp-sources make BUILD="$build" lp-sources
step grade-sources make BUILD="$build" grade-sources

# Function: testbench, coverage and mutants on the RTL, unit checks for the
# mutants that the testbench cannot see, the AXI and RE link reset tests on
# the base and the speed grade, each later revision's bench, the clamp and
# low-power unit tests, and the lockstep test
function_checks() {
  step signoff-function signoff_open signoff/ncm.toml "$build/ci/function" --only lock,design,bench,coverage,mutants
  step bench-lanes5 scripts/bench_lanes.sh 5 "$build/ci/lanes5"
  step mutant-tests make BUILD="$build" mutant-tests
  step axi-handshake-test make BUILD="$build" axi-handshake-test
  step core-reset-sweep make BUILD="$build" core-reset-sweep
  step mutant-proofs make BUILD="$build" mutant-proofs
  step final-function signoff_open signoff/ncm_sinr.toml "$build/ci/final_function" --only lock,design,bench
  step m1-function signoff_open signoff/ncm_sinr_m1.toml "$build/ci/m1_function" --only lock,design,bench
  step m1-clamp-tests make BUILD="$build" m1-clamp-tests
  step lp-function signoff_open signoff/ncm_sinr_lp.toml "$build/ci/lp_function" --only lock,design,bench
  step lp-unit-tests make BUILD="$build" lp-unit-tests
  step lockstep make BUILD="$build" lockstep
  step lockstep-faults make BUILD="$build" lockstep-faults
  step grade-function signoff_open signoff/ncm_sinr_184.toml "$build/ci/grade_function" --only lock,design,bench
  step grade-unit-tests make BUILD="$build" grade-unit-tests
  step grade-axi-handshake-test make BUILD="$build" grade-axi-handshake-test
  step grade-core-reset-sweep make BUILD="$build" grade-core-reset-sweep
  step grade-axi-reset-faults make BUILD="$build" grade-axi-reset-faults
  step compare make BUILD="$build" compare
  step compare-faults make BUILD="$build" compare-faults
  step release-test tests/release/run.sh "$build/ci/release"
  step stamps-test make BUILD="$build" stamps-test
}

# Layout: the flows at full size through detailed routing, with the checks
# that read them, the metal change's checks and their faulty copies
layout_checks() {
  step flow make BUILD="$build" flow
  step outline make BUILD="$build" outline
  step floorplan-check make BUILD="$build" check-floorplan
  step scan-test make BUILD="$build" scan-test
  step reset-test make BUILD="$build" reset-test
  step equivalence make BUILD="$build" equiv
  step ir-report make BUILD="$build" ir-report
  step ir-faults make BUILD="$build" ir-faults
  step signoff-early signoff_open signoff/ncm.toml "$build/ci/early" --early "$build/def/3_place.def"

  # The base layout's sign-off checks run beside the later revisions' flows
  step signoff-layout signoff_open signoff/ncm.toml "$build/ci/layout" --only macros,grid,routing,antenna,placement,slack,constrained,sdc,exceptions \
    > "$build/ci/signoff_layout_step.log" 2>&1 &
  local signoff_layout=$!

  step final-flow make BUILD="$build" final-flow
  step final-floorplan-check make BUILD="$build" final-check-floorplan
  step final-spares make BUILD="$build" final-spares-test
  step final-ir-report make BUILD="$build" final-ir-report
  step lp-flow make BUILD="$build" lp-flow
  step lp-floorplan-check make BUILD="$build" lp-check-floorplan
  step lp-spares make BUILD="$build" lp-spares-test
  step lp-clock-report make BUILD="$build" lp-clock-report
  step lp-ir-report make BUILD="$build" lp-ir-report
  step identity make BUILD="$build" identity
  step m1-frontend-xor make BUILD="$build" m1-frontend-xor
  step m1-spares make BUILD="$build" m1-spares-test
  step m1-faults make BUILD="$build" m1-faults-test
  step identity-faults tests/identity/run.sh "$build/flow/results/ihp-sg13g2/ncm/base/6_final.def" "$build/ci/identity"

  wait $signoff_layout
  cat "$build/ci/signoff_layout_step.log"
}

# Run both groups, the function group's output after the layout group's
function_checks > "$build/ci/function_checks.log" 2>&1 &
function_group=$!
layout_checks
wait $function_group
echo "=== function checks, run beside the layout checks:"
cat "$build/ci/function_checks.log"

passed=$(grep -c "^passed " "$results")
failed=$(grep -c "^FAILED " "$results")
echo "ci_check: failed steps: $(grep "^FAILED " "$results" | cut -d' ' -f2 | tr '\n' ' ')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
