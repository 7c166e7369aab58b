#!/usr/bin/env bash
# Lockstep runs of two RTL versions
set -uo pipefail
export PYTHONDONTWRITEBYTECODE=1

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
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
  *) echo "lockstep: no mode $mode"; exit 1 ;;
esac
occasions=${OCCASIONS:-4}
jobs=${JOBS:-1}
[ "$jobs" -ge 1 ] 2> /dev/null || jobs=1
make=${MAKE:-make}

# MODELS names the kit's cell and SRAM models, as the Makefile lists them.
: "${MODELS:?set MODELS to the cell and SRAM models of the kit}"

for folder in "$reference" ${design:+"$design"}; do
  if [ ! -f "$folder/ncm.sv" ]; then
    echo "lockstep: FAIL no RTL in $folder"
    echo "lockstep: 0 passed, 1 failed"
    exit 1
  fi
done
mkdir -p "$build"
build=$(cd "$build" && pwd)
reference=$(cd "$reference" && pwd)

# Rename the reference's modules so that both versions compile together
python3 "$here/prefix.py" reference_ "$reference" "$build/reference" || exit 1

# Run one seed on one design folder: 0 passed, 1 a mismatch, 2 no verdict
run_seed() {
  local design=$1
  local folder=$2
  local seed=$3
  mkdir -p "$folder"
  {
    echo +define+FUNCTIONAL
    echo "$here/ncm_lockstep_tb.sv"
    printf '%s\n' $MODELS
    ls "$build"/reference/*.sv
    ls "$design"/*.sv
    echo "+seed=$seed"
    echo "+occasions=$occasions"
  } > "$folder/files.f"
  "$make" --no-print-directory -C "$root" unit-sim UNIT_FILES="$folder/files.f" UNIT_TOP=ncm_lockstep_tb \
    > "$folder/sim.log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q "^lockstep: PASS" "$folder/sim.log"; then
    return 0
  fi
  if grep -q "^lockstep: FAIL first mismatch" "$folder/sim.log"; then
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

# Print the run's report, or the end of its log
summary() {
  if grep -q "^lockstep: seed .*phase shifts" "$1"; then
    sed -n '/^lockstep: seed .*phase shifts/,$p' "$1" | grep "^lockstep: " | grep -v "^lockstep: PASS" \
      | sed 's/^lockstep: /    /'
  else
    tail -15 "$1" | sed 's/^/    /'
  fi
}

# The first mismatch of a log, as clk cycle and port
mismatch() {
  grep -m 1 "^lockstep: FAIL first mismatch" "$1" \
    | sed -E 's/.*at clk cycle ([0-9]+) .*\): ([a-z_]+) .*/clk cycle \1, \2/'
}

passed=0
failed=0

if [ "$mode" = test ]; then
  design=$(cd "$design" && pwd)
  python3 "$here/ports.py" "$reference" "$design" || { echo "lockstep: 0 passed, 1 failed"; exit 1; }

  # Run one seed and print its result
  test_seed() {
    local seed=$1
    local folder=$build/test/seed$seed
    rm -f "$folder/status"
    run_seed "$design" "$folder" "$seed"
    local status=$?
    case $status in
      0) echo "lockstep: seed $seed passed, log in $folder/sim.log" ;;
      1) printf '%s\n%s\n' "lockstep: seed $seed FAILED, log in $folder/sim.log" \
           "$(grep -m 1 "^lockstep: FAIL first mismatch" "$folder/sim.log" | sed 's/^lockstep: /    /')" ;;
      *) echo "lockstep: seed $seed gave no verdict, log in $folder/sim.log" ;;
    esac
    echo $status > "$folder/status"
  }

  echo "lockstep: seeds $seeds, $design beside $reference, $jobs at once"
  for seed in $seeds; do
    start test_seed "$seed"
  done
  wait

  # Report of each seed in order
  for seed in $seeds; do
    if [ "$(cat "$build/test/seed$seed/status" 2> /dev/null)" = 0 ]; then
      echo "lockstep: seed $seed passed"
      passed=$((passed + 1))
    else
      echo "lockstep: seed $seed FAILED"
      failed=$((failed + 1))
    fi
    summary "$build/test/seed$seed/sim.log"
  done
  echo "lockstep: $passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi

# Faults: the unchanged copy must pass every seed, and each planted
# difference must fail on one seed, or on every seed where faults.py says so
python3 "$here/faults.py" "$reference" "$build/faults" || exit 1
mapfile -t faults < <(python3 "$here/faults.py" --list "$reference" "$build/faults")
if [ ${#faults[@]} -eq 0 ]; then
  echo "lockstep-faults: faults.py lists no fault"
  echo "lockstep-faults: 0 passed, 1 failed"
  exit 1
fi

# Run one seed on one copy and print its result
fault_seed() {
  local name=$1
  local seed=$2
  local folder=$build/faults/$name/seed$seed
  rm -f "$folder/status"
  run_seed "$build/faults/$name" "$folder" "$seed"
  local status=$?
  case $status in
    0) echo "lockstep-faults: $name seed $seed: passed" ;;
    1) echo "lockstep-faults: $name seed $seed: failed at $(mismatch "$folder/sim.log")" ;;
    *) echo "lockstep-faults: $name seed $seed: no verdict, log in $folder/sim.log" ;;
  esac
  echo $status > "$folder/status"
}

echo "lockstep-faults: ${#faults[@]} copies, seeds $seeds, $jobs at once"
runnable=()
for entry in "${faults[@]}"; do
  IFS=$'\t' read -r name change wanted <<< "$entry"
  if ! python3 "$here/ports.py" "$reference" "$build/faults/$name" > /dev/null; then
    echo "lockstep-faults: $name: ports differ, not run"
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
  IFS=$'\t' read -r name change wanted <<< "$entry"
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
  elif [ "$name" = none ]; then
    [ ${#caught[@]} -eq 0 ] && verdict=good || verdict=bad
    result="passed ${#survived[@]} of $count seeds"
  else
    result="failed ${#caught[@]} of $count seeds"
    if [ "$wanted" = every ]; then
      [ ${#survived[@]} -eq 0 ] && verdict=good || verdict=bad
      result+=", every seed wanted"
    else
      [ ${#caught[@]} -gt 0 ] && verdict=good || verdict=bad
    fi
  fi
  if [ $verdict = good ]; then
    echo "lockstep-faults: $name ($change): $result"
    passed=$((passed + 1))
  else
    echo "lockstep-faults: $name ($change): FAILED, $result"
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
  echo "lockstep-faults: $row" | sed 's/ *$//'
done

echo "lockstep-faults: $passed passed, $failed failed"
[ $failed -eq 0 ]
