#!/usr/bin/env bash
# Comparison runs of two RTL versions
set -uo pipefail
export PYTHONDONTWRITEBYTECODE=1

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
lockstep=$root/tests/lockstep
mode=${1:?give test, with a design folder, or faults}
build=${2:?give the build folder}
reference=${3:?give the reference RTL folder}
if [ "$mode" = test ]; then
  design=${4:?give the design RTL folder}
  seeds=${5:?give the seeds}
else
  seeds=${4:?give the seeds}
fi
case $mode in
  test | faults) ;;
  *) echo "compare: no mode $mode"; exit 1 ;;
esac
occasions=${OCCASIONS:-6}
delta_max=${DELTA_MAX:-}
# EXTRA="BASE PER_CANDIDATE" asks for the exact extra OCCASION_CYCLES of
# every completed occasion in test mode
extra=${EXTRA:-}
jobs=${JOBS:-1}
[ "$jobs" -ge 1 ] 2> /dev/null || jobs=1
make=${MAKE:-make}

# MODELS names the kit's cell and SRAM models, as the Makefile lists them.
: "${MODELS:?set MODELS to the cell and SRAM models of the kit}"

if [ "$mode" = test ] && ! [ "$delta_max" -ge 0 ] 2> /dev/null; then
  echo "compare: FAIL set DELTA_MAX to the design's largest extra OCCASION_CYCLES"
  echo "compare: 0 passed, 1 failed"
  exit 1
fi
for folder in "$reference" ${design:+"$design"}; do
  if [ ! -f "$folder/ncm.sv" ]; then
    echo "compare: FAIL no RTL in $folder"
    echo "compare: 0 passed, 1 failed"
    exit 1
  fi
done
mkdir -p "$build"
build=$(cd "$build" && pwd)
reference=$(cd "$reference" && pwd)

# Rename the reference's modules so that both versions compile together
python3 "$lockstep/prefix.py" reference_ "$reference" "$build/reference" || exit 1

# Run one seed on one design folder: 0 passed, 1 a mismatch, 2 no verdict
run_seed() {
  local design=$1
  local folder=$2
  local seed=$3
  local bound=$4
  local start=$SECONDS
  mkdir -p "$folder"
  {
    echo +define+FUNCTIONAL
    echo "$here/ncm_compare_tb.sv"
    printf '%s\n' $MODELS
    ls "$build"/reference/*.sv
    ls "$design"/*.sv
    echo "+seed=$seed"
    echo "+occasions=$occasions"
    echo "+delta_max=$bound"
    if [ -n "$extra" ] && [ "$mode" = test ]; then
      set -- $extra
      echo "+extra_base=$1"
      echo "+extra_per_candidate=$2"
    fi
  } > "$folder/files.f"
  "$make" --no-print-directory -C "$root" unit-sim UNIT_FILES="$folder/files.f" UNIT_TOP=ncm_compare_tb \
    > "$folder/sim.log" 2>&1
  local status=$?
  echo $((SECONDS - start)) > "$folder/seconds"
  if [ $status -eq 0 ] && grep -q "^compare: PASS" "$folder/sim.log"; then
    return 0
  fi
  if grep -q "^compare: FAIL first mismatch" "$folder/sim.log"; then
    return 1
  fi
  return 2
}

# Start a job in the background once fewer than $jobs run
start() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  "$@" &
}

# The first mismatch of a log, shortened
mismatch() {
  grep -m 1 "^compare: FAIL first mismatch" "$1" \
    | sed -E 's/^compare: FAIL first mismatch at //; s/program step ([0-9]+) \(([^)]*)\), entry [0-9]+, /step \1 (\2), /'
}

# Print the run's report, or the end of its log
summary() {
  if grep -q "^compare: reference: .* program steps" "$1"; then
    grep -E "^compare: (reference|design): [0-9]+ clk cycles|^compare: (reference|design): occasions|^compare: (reference|design): (core resets|reset events|AXI transfers|[0-9]+ REs|[0-9]+ irq_done|[0-9]+ STATUS polls)|^compare: OCCASION_CYCLES|^compare: [0-9]+ entries|^compare: (FAIL|NO VERDICT)|^compare:     " "$1" \
      | sed 's/^compare: /    /'
  else
    tail -15 "$1" | sed 's/^/    /'
  fi
}

passed=0
failed=0

if [ "$mode" = test ]; then
  design=$(cd "$design" && pwd)
  python3 "$lockstep/ports.py" "$reference" "$design" || { echo "compare: 0 passed, 1 failed"; exit 1; }

  # Run one seed and print its result
  test_seed() {
    local seed=$1
    local folder=$build/test/seed$seed
    rm -f "$folder/status"
    run_seed "$design" "$folder" "$seed" "$delta_max"
    local status=$?
    case $status in
      0) echo "compare: seed $seed passed in $(cat "$folder/seconds") s, log in $folder/sim.log" ;;
      1) printf '%s\n%s\n' "compare: seed $seed FAILED, log in $folder/sim.log" "    $(mismatch "$folder/sim.log")" ;;
      *) echo "compare: seed $seed gave no verdict, log in $folder/sim.log" ;;
    esac
    echo $status > "$folder/status"
  }

  echo "compare: seeds $seeds, $design beside $reference, OCCASION_CYCLES bound +$delta_max, $jobs at once"
  for seed in $seeds; do
    start test_seed "$seed"
  done
  wait

  # Report of each seed in order
  for seed in $seeds; do
    if [ "$(cat "$build/test/seed$seed/status" 2> /dev/null)" = 0 ]; then
      echo "compare: seed $seed passed"
      passed=$((passed + 1))
    else
      echo "compare: seed $seed FAILED"
      failed=$((failed + 1))
    fi
    summary "$build/test/seed$seed/sim.log"
  done
  echo "compare: $passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi

# Faults: the copies that faults.py marks to pass must pass every seed, and
# every other copy must fail on every seed, since each seed's program reaches
# every aimed case
python3 "$here/faults.py" "$reference" "$build/faults" || exit 1
mapfile -t faults < <(python3 "$here/faults.py" --list "$reference" "$build/faults")
bound=$(python3 "$here/faults.py" --bound "$reference" "$build/faults")
if [ ${#faults[@]} -eq 0 ] || [ -z "$bound" ]; then
  echo "compare-faults: faults.py lists no fault"
  echo "compare-faults: 0 passed, 1 failed"
  exit 1
fi

# Run one seed on one copy and print its result
fault_seed() {
  local name=$1
  local seed=$2
  local folder=$build/faults/$name/seed$seed
  rm -f "$folder/status"
  run_seed "$build/faults/$name" "$folder" "$seed" "$bound"
  local status=$?
  case $status in
    0) echo "compare-faults: $name seed $seed: passed" ;;
    1) echo "compare-faults: $name seed $seed: failed at $(mismatch "$folder/sim.log")" ;;
    *) echo "compare-faults: $name seed $seed: no verdict, log in $folder/sim.log" ;;
  esac
  echo $status > "$folder/status"
}

echo "compare-faults: ${#faults[@]} copies, seeds $seeds, OCCASION_CYCLES bound +$bound, $jobs at once"
runnable=()
for entry in "${faults[@]}"; do
  IFS=$'\t' read -r name change expected <<< "$entry"
  if ! python3 "$lockstep/ports.py" "$reference" "$build/faults/$name" > /dev/null; then
    echo "compare-faults: $name: ports differ, not run"
    continue
  fi
  runnable+=("$name")
  for seed in $seeds; do
    start fault_seed "$name" "$seed"
  done
done
wait

# Verdict of each copy from its seeds
table=()
for entry in "${faults[@]}"; do
  IFS=$'\t' read -r name change expected <<< "$entry"
  if [[ ! " ${runnable[*]} " =~ " $name " ]]; then
    failed=$((failed + 1))
    table+=("$(printf '%-22s' "$name") not run")
    continue
  fi
  caught=()
  survived=()
  unknown=()
  row=$(printf '%-22s' "$name")
  for seed in $seeds; do
    case $(cat "$build/faults/$name/seed$seed/status" 2> /dev/null) in
      0) survived+=("$seed"); row+=$(printf ' %-10s' passed) ;;
      1) caught+=("$seed"); row+=$(printf ' %-10s' failed) ;;
      *) unknown+=("$seed"); row+=$(printf ' %-10s' 'no verdict') ;;
    esac
  done
  table+=("$row")
  count=$(echo $seeds | wc -w)
  if [ ${#unknown[@]} -gt 0 ]; then
    verdict=bad
    result="no verdict with seed ${unknown[*]}"
  elif [ "$expected" = pass ]; then
    [ ${#caught[@]} -eq 0 ] && verdict=good || verdict=bad
    result="passed ${#survived[@]} of $count seeds, every seed wanted"
  else
    [ ${#survived[@]} -eq 0 ] && verdict=good || verdict=bad
    result="failed ${#caught[@]} of $count seeds${caught[*]:+ (seed ${caught[*]})}, every seed wanted"
  fi
  if [ $verdict = good ]; then
    echo "compare-faults: $name ($change): $result"
    passed=$((passed + 1))
  else
    echo "compare-faults: $name ($change): FAILED, $result"
    failed=$((failed + 1))
  fi
  for seed in ${caught[@]+"${caught[@]}"}; do
    echo "    seed $seed: $(mismatch "$build/faults/$name/seed$seed/sim.log")"
  done
  for seed in ${unknown[@]+"${unknown[@]}"}; do
    echo "    seed $seed: log in $build/faults/$name/seed$seed/sim.log"
    tail -5 "$build/faults/$name/seed$seed/sim.log" | sed 's/^/      /'
  done
done

# Table of every copy and seed
header=$(printf '%-22s' copy)
for seed in $seeds; do
  header+=$(printf ' %-10s' "seed $seed")
done
for row in "$header" "${table[@]}"; do
  echo "compare-faults: $row" | sed 's/ *$//'
done

echo "compare-faults: $passed passed, $failed failed"
[ $failed -eq 0 ]
