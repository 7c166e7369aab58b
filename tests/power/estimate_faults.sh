#!/usr/bin/env bash
# Placement estimate on faulty copies of its inputs
set -uo pipefail

out=${1:?give a folder for the copies}
metal_estimate=$(cd "${2:?give the estimate folder of the metal revision}" && pwd) || exit 1
metal_power=$(cd "${3:?give the sign-off power folder of the metal revision}" && pwd) || exit 1
low_estimate=$(cd "${4:?give the estimate folder of the low-power revision}" && pwd) || exit 1
low_power=$(cd "${5:?give the sign-off power folder of the low-power revision}" && pwd) || exit 1
shift 5
liberty=("$@")

rm -rf "$out"
mkdir -p "$out"
failures=0

# Link a folder's files into a copy, but for the ones a fault changes
copy_folder() {
  local from=$1
  local to=$2
  local file
  mkdir -p "$to"
  for file in "$from"/*; do
    ln -s "$file" "$to/$(basename "$file")"
  done
}

# Link a sign-off folder's report, or its power table while the run has
# written no report, and its activity
copy_power() {
  local folder=$out/$1
  mkdir -p "$folder/activity" "$folder/power"
  if [ -f "$2/report.json" ]; then
    ln -s "$2/report.json" "$folder/report.json"
  else
    ln -s "$2/power/instances.tsv" "$folder/power/instances.tsv"
  fi
  ln -s "$2/activity/activity.tcl" "$folder/activity/activity.tcl"
  echo "$folder"
}

# Each faulty copy must fail with its message
expect_fail() {
  local name=$1
  local message=$2
  shift 2
  if "$@" > "$out/$name.log" 2>&1; then
    echo "power-estimate-faults: $name: PASSED, the fault is missed"
    failures=$((failures + 1))
  elif grep -q -- "$message" "$out/$name.log"; then
    echo "power-estimate-faults: $name: failed as it should: $(grep -m 1 FAIL "$out/$name.log")"
  else
    echo "power-estimate-faults: $name: failed without '$message', log in $out/$name.log"
    failures=$((failures + 1))
  fi
}

estimate() {
  python3 scripts/power_estimate.py "$@" "${liberty[@]}"
}

# The inputs as they are
if estimate "$metal_estimate" "$metal_power" "$low_estimate" "$low_power" > "$out/good.log" 2>&1; then
  echo "power-estimate-faults: the inputs as they are: passed"
else
  echo "power-estimate-faults: the inputs as they are: FAILED, log in $out/good.log"
  failures=$((failures + 1))
fi

# An estimate without its instance table
copy_folder "$low_estimate" "$out/missing"
rm "$out/missing/instances.tsv"
expect_fail missing-table "is missing" estimate "$metal_estimate" "$metal_power" "$out/missing" "$low_power"

# An activity file with no settings
folder=$(copy_power empty "$metal_power")
rm "$folder/activity/activity.tcl"
: > "$folder/activity/activity.tcl"
expect_fail no-settings "no activity settings" estimate "$metal_estimate" "$folder" "$low_estimate" "$low_power"

# An activity file with a line that does not parse
folder=$(copy_power garbled "$low_power")
rm "$folder/activity/activity.tcl"
awk 'NR == 1000 { print "set ::so::activity(u_seq) 0.5"; next } { print }' "$low_power/activity/activity.tcl" \
  > "$folder/activity/activity.tcl"
expect_fail garbled-activity "unparsed line" estimate "$metal_estimate" "$metal_power" "$low_estimate" "$folder"

# A pattern that matches nothing: the peak search renamed
copy_folder "$low_estimate" "$out/renamed"
for file in instances.tsv macros_held.tsv pins.tsv; do
  rm "$out/renamed/$file"
  sed 's/u_peak_search/u_peak_finder/g' "$low_estimate/$file" > "$out/renamed/$file"
done
expect_fail no-match "matches nothing" estimate "$metal_estimate" "$metal_power" "$out/renamed" "$low_power"

# A row of the instance table that does not parse
copy_folder "$low_estimate" "$out/row"
rm "$out/row/instances.tsv"
awk -F'\t' 'BEGIN { OFS = "\t" } NR == 1000 { $4 = "n/a" } { print }' "$low_estimate/instances.tsv" \
  > "$out/row/instances.tsv"
expect_fail garbled-row "unparsed row" estimate "$metal_estimate" "$metal_power" "$out/row" "$low_power"

# An estimate made with the other revision's activity
folder=$(copy_power swapped "$metal_power")
ln -sf "$low_power/activity/activity.tcl" "$folder/activity/activity.tcl"
expect_fail other-activity "was estimated with" estimate "$metal_estimate" "$folder" "$low_estimate" "$low_power"

echo "power-estimate-faults: $failures failures"
[ "$failures" -eq 0 ]
