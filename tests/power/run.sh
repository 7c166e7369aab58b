#!/usr/bin/env bash
# Power scripts on faulty copies of a sign-off power run
# Usage: tests/power/run.sh POWER_DIR NETLIST ACCESS_LOG OUT_DIR LIBERTY...
set -uo pipefail

power_dir=${1:?give the sign-off folder of a power run}
netlist=${2:?give the routed netlist}
log=${3:?give the log of the access run}
out=${4:?give a folder for the copies}
shift 4
liberty=()
for file in "$@"; do
  liberty+=(--liberty "$file")
done
macro_liberty=()
for file in "$@"; do
  case $file in
    *RM_IHPSG13*) macro_liberty+=(--liberty "$file") ;;
  esac
done

power_dir=$(cd "$power_dir" && pwd)
rm -rf "$out"
mkdir -p "$out"
failures=0

# Make a copy of the run that links every file but the ones a fault changes
copy_run() {
  local folder=$out/$1
  mkdir -p "$folder/power" "$folder/activity"
  ln -s "$power_dir/report.json" "$folder/report.json"
  ln -s "$power_dir/power/instances.tsv" "$folder/power/instances.tsv"
  ln -s "$power_dir/activity/activity.tcl" "$folder/activity/activity.tcl"
  echo "$folder"
}

# Each faulty copy must fail with its message
expect_fail() {
  local name=$1
  local message=$2
  shift 2
  if "$@" > "$out/$name.log" 2>&1; then
    echo "power-faults: $name: PASSED, the fault is missed"
    failures=$((failures + 1))
  elif grep -q -- "$message" "$out/$name.log"; then
    echo "power-faults: $name: failed as it should: $(grep -m 1 FAIL "$out/$name.log")"
  else
    echo "power-faults: $name: failed without '$message', log in $out/$name.log"
    failures=$((failures + 1))
  fi
}

breakdown() {
  python3 scripts/power_breakdown.py "$1" "$netlist" "${liberty[@]}"
}

macros() {
  python3 scripts/macro_power.py "$1" "$2" "${macro_liberty[@]}"
}

# The run as it is
folder=$(copy_run good)
if breakdown "$folder" > "$out/good.log" 2>&1 && macros "$log" "$folder" >> "$out/good.log" 2>&1; then
  echo "power-faults: the run as it is: passed"
else
  echo "power-faults: the run as it is: FAILED, log in $out/good.log"
  failures=$((failures + 1))
fi

# A row of the power table that does not parse
folder=$(copy_run garbled)
rm "$folder/power/instances.tsv"
awk -F'\t' 'BEGIN { OFS = "\t" } NR == 1000 { $4 = "n/a" } { print }' "$power_dir/power/instances.tsv" \
  > "$folder/power/instances.tsv"
expect_fail garbled-row "unparsed row" breakdown "$folder"

# A power table that is missing
folder=$(copy_run missing)
rm "$folder/power/instances.tsv"
expect_fail missing-table "is missing" breakdown "$folder"

# A report whose total is 0.2% above the rows
folder=$(copy_run total)
rm "$folder/report.json"
python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
report["figures"]["power_mw"] *= 1.002
json.dump(report, open(sys.argv[2], "w"), indent=1)
' "$power_dir/report.json" "$folder/report.json"
expect_fail report-total "add up to" breakdown "$folder"

# A report of a run on another layout
folder=$(copy_run layout)
rm "$folder/report.json"
python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
for path in report["inputs"]:
    if path.endswith("/6_final.def"):
        report["inputs"][path] = "0" * 64
json.dump(report, open(sys.argv[2], "w"), indent=1)
' "$power_dir/report.json" "$folder/report.json"
expect_fail other-layout "not the layout" breakdown "$folder"

# A row of the power table left out
folder=$(copy_run dropped)
rm "$folder/power/instances.tsv"
grep -v -P '^u_seq\.u_table\.u_macro\t' "$power_dir/power/instances.tsv" > "$folder/power/instances.tsv"
expect_fail dropped-row "has no row" breakdown "$folder"

# An access log cut short, and one from a run of another length
folder=$(copy_run good_macros)
head -c -200 "$log" > "$out/cut.log"
expect_fail cut-log "unparsed\|incomplete" macros "$out/cut.log" "$folder"
sed -E 's/time_ns=([0-9]+)/time_ns=1\1/' "$log" > "$out/longer.log"
expect_fail longer-run "the simulation ran" macros "$out/longer.log" "$folder"
sed -E '0,/macro_edges=[0-9]+/s//macro_edges=7/' "$log" > "$out/edges.log"
expect_fail clock-edges "clock edges at the macro" macros "$out/edges.log" "$folder"

echo "power-faults: $failures failures"
[ "$failures" -eq 0 ]
