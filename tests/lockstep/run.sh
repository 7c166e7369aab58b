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

# Print the run's report, or the end of its log
summary() {
  if grep -q "^lockstep: seed .*phase shifts" "$1"; then
    sed -n '/^lockstep: seed .*phase shifts/,$p' "$1" | grep "^lockstep: " | grep -v "^lockstep: PASS" \
      | sed 's/^lockstep: /    /'
  else
    tail -15 "$1" | sed 's/^/    /'
  fi
}

passed=0
failed=0

if [ "$mode" = test ]; then
  design=$(cd "$design" && pwd)
  python3 "$here/ports.py" "$reference" "$design" || { echo "lockstep: 0 passed, 1 failed"; exit 1; }
  for seed in $seeds; do
    echo "lockstep: seed $seed, $design beside $reference"
    run_seed "$design" "$build/test/seed$seed" "$seed"
    case $? in
      0)
        echo "lockstep: seed $seed passed, log in $build/test/seed$seed/sim.log"
        passed=$((passed + 1))
        ;;
      1)
        echo "lockstep: seed $seed FAILED, log in $build/test/seed$seed/sim.log"
        grep -m 1 "^lockstep: FAIL first mismatch" "$build/test/seed$seed/sim.log" | sed 's/^lockstep: /    /'
        failed=$((failed + 1))
        ;;
      *)
        echo "lockstep: seed $seed gave no verdict, log in $build/test/seed$seed/sim.log"
        failed=$((failed + 1))
        ;;
    esac
    summary "$build/test/seed$seed/sim.log"
  done
  echo "lockstep: $passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi

# Faults: the unchanged copy must pass, each planted difference must fail
python3 "$here/faults.py" "$reference" "$build/faults" || exit 1
while IFS=$'\t' read -r name change; do
  copy=$build/faults/$name
  if ! python3 "$here/ports.py" "$reference" "$copy" > /dev/null; then
    echo "lockstep-faults: $name: ports differ, not run"
    failed=$((failed + 1))
    continue
  fi
  verdict=survived
  for seed in $seeds; do
    run_seed "$copy" "$build/faults/$name/seed$seed" "$seed"
    status=$?
    log=$build/faults/$name/seed$seed/sim.log
    if [ $status -eq 1 ]; then
      verdict=caught
      break
    elif [ $status -ne 0 ]; then
      verdict="no verdict"
      break
    fi
    [ "$name" = none ] && break
  done

  if [ "$name" = none ]; then
    if [ "$verdict" = survived ]; then
      echo "lockstep-faults: $name ($change): passed seed $seed as it must"
      passed=$((passed + 1))
    else
      echo "lockstep-faults: $name ($change): FAILED seed $seed ($verdict), log in $log"
      grep -m 1 "^lockstep: FAIL" "$log" | sed 's/^lockstep: /    /'
      failed=$((failed + 1))
    fi
  elif [ "$verdict" = caught ]; then
    echo "lockstep-faults: $name ($change): failed, caught with seed $seed"
    grep -m 1 "^lockstep: FAIL first mismatch" "$log" | sed 's/^lockstep: FAIL /    /'
    passed=$((passed + 1))
  elif [ "$verdict" = survived ]; then
    echo "lockstep-faults: $name ($change): PASSED every seed, the test misses it"
    failed=$((failed + 1))
  else
    echo "lockstep-faults: $name ($change): no verdict with seed $seed, log in $log"
    tail -5 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done < <(python3 "$here/faults.py" --list "$reference" "$build/faults")

echo "lockstep-faults: $passed passed, $failed failed"
[ $failed -eq 0 ]
