#!/usr/bin/env bash
# IR share and tile bound on faulty inputs
# Usage: run.sh IR_REPORT IR_INSTANCES WORK_DIR SHARE_PCT
set -uo pipefail

report=$1
instances=$2
work=$3
share=$4
mkdir -p "$work"
failures=0

# Run one case and compare its outcome with the expected one
expect() {
  local name=$1 outcome=$2 pattern=$3
  shift 3
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ "$outcome" = pass ] && [ $status -eq 0 ]; then
    echo "ir-faults: $name passed, as it should"
  elif [ "$outcome" = fail ] && [ $status -ne 0 ] && grep -q "$pattern" "$work/$name.log"; then
    echo "ir-faults: $name failed, as it should: $(grep -m 1 "$pattern" "$work/$name.log")"
  else
    echo "ir-faults: $name gave exit $status, expected $outcome"
    tail -5 "$work/$name.log"
    failures=$((failures + 1))
  fi
}

for file in "$report" "$instances"; do
  [ -s "$file" ] || { echo "ir-faults: FAIL, no $file"; exit 1; }
done

# Share check: the report as it is, a share below its drop, a rail left out
# and a figure that does not parse
expect share-as-is pass "" python3 scripts/ir_share.py "$report" --share "$share"
expect share-too-low fail "over the share" python3 scripts/ir_share.py "$report" --share 0.01
awk '/^=== uniform activity/ { uniform = 1 } uniform && /^Net *: VSS/ { skip = 1 } skip && /^Percentage drop/ { skip = 0; next } { print }' \
  "$report" > "$work/rail_missing.rpt"
expect share-rail-missing fail "lacks the drop of VSS at uniform" python3 scripts/ir_share.py "$work/rail_missing.rpt" --share "$share"
sed '0,/^Percentage drop/s/^Percentage drop.*/Percentage drop  : n\/a %/' "$report" > "$work/garbled.rpt"
expect share-garbled fail "unparsed line" python3 scripts/ir_share.py "$work/garbled.rpt" --share "$share"
expect share-no-report fail "can't be read" python3 scripts/ir_share.py "$work/none.rpt" --share "$share"

# A listed miss is open, and a listed row with nothing under it fails
printf 'other_row  another reason\nfault_ir_share  a planted row\n' > "$work/pending"
expect share-listed-miss pass "" python3 scripts/ir_share.py "$report" --share 0.01 --pending "$work/pending" --key fault_ir_share
grep -q "^ir_share: OPEN" "$work/share-listed-miss.log" || { echo "ir-faults: share-listed-miss printed no OPEN line"; failures=$((failures + 1)); }
expect share-listed-nothing fail "still lists fault_ir_share" python3 scripts/ir_share.py "$report" --share "$share" --pending "$work/pending" --key fault_ir_share

# Tile bound: workloads made from the uniform activity's own powers, a tenth
# of them (ample headroom) and all of them (none)
awk -F '\t' 'NR == 1 { print "instance\ttotal_w"; next } { printf "%s\t%.6g\n", $1, $5 / 10 }' "$instances" > "$work/workload_tenth.tsv"
awk -F '\t' 'NR == 1 { print "instance\ttotal_w"; next } { printf "%s\t%.6g\n", $1, $5 }' "$instances" > "$work/workload_equal.tsv"
expect bound-tenth pass "" python3 scripts/ir_bound.py "$instances" "$work/workload_tenth.tsv"
expect bound-equal fail "tiles have less than" python3 scripts/ir_bound.py "$instances" "$work/workload_equal.tsv"
head -1 "$work/workload_equal.tsv" > "$work/workload_empty.tsv"
expect bound-empty fail "lacks the columns" python3 scripts/ir_bound.py "$instances" "$work/workload_empty.tsv"

if [ $failures -ne 0 ]; then
  echo "ir-faults: FAIL, $failures cases did not end as expected"
  exit 1
fi
echo "ir-faults: PASS, every case ended as expected"
