#!/usr/bin/env bash
# Mutant proofs on one correlator lane

set -u

# take the build folder
if [ $# -ne 1 ]; then
  echo "usage: tests/formal/run.sh BUILD_DIR" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$1"
work=$(cd "$1" && pwd)/formal
sources="ncm_lane.sv ncm_strip.sv ncm_zc_rom.sv ncm_butterfly.sv ncm_butterfly_multiply.sv ncm_twiddle.sv
  ncm_twiddle_rom.sv ncm_peak_search.sv ncm_lane_threshold.sv ncm_sram_64x64.sv"
tasks=0
failed=0

# edit copies of the sources
rm -rf "$work"
mkdir -p "$work/rtl"
for source in $sources; do
  cp "$root/rtl/$source" "$work/rtl/"
done
patch -s -p1 -d "$work" < "$root/tests/formal/proof.patch" || { echo "formal: FAILED, the proof edits do not apply"; exit 1; }
cp "$root/tests/formal/lane.sby" "$root/tests/formal/stubs.v" "$work/"

# run a task and judge its status
run_task() {
  local task=$1 want=$2 start=$SECONDS
  tasks=$((tasks + 1))
  (cd "$work" && sby -f lane.sby "$task") > "$work/$task.log" 2>&1
  local status
  status=$(sed -n 's/^.*\] DONE (\([A-Z]*\), rc=[0-9]*)$/\1/p' "$work/$task.log" | tail -1)
  status=${status:-ERROR}
  if [ "$status" = "$want" ]; then
    echo "formal: $task $status in $((SECONDS - start)) s, as required"
  else
    echo "formal: $task $status in $((SECONDS - start)) s, required $want, log in $work/$task.log"
    failed=$((failed + 1))
  fi
}

# Run the tasks one at a time. Tasks of one file share its status database,
# and a task that overlapped another stopped on a database error.
run_task m95 PASS
run_task m102 PASS
run_task m95_control FAIL
run_task m102_control FAIL

# report the verdict
if [ "$failed" -ne 0 ]; then
  echo "formal: FAILED, $failed of $tasks tasks gave the wrong status"
  exit 1
fi
echo "formal: PASSED, both proofs pass and both controls fail"
