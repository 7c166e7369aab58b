#!/usr/bin/env bash
# Floorplan identity check against altered copies of a final DEF

set -u

# Take the DEF and the folder for its copies from the arguments, if given
root=$(cd "$(dirname "$0")/../.." && pwd)
source_def=${1:-$root/build/flow/results/ihp-sg13g2/ncm/base/6_final.def}
work=${2:-$root/build/identity}
check="python3 $root/scripts/check_identity.py"
passed=0
failed=0

if [ ! -s "$source_def" ]; then
  echo "identity test: no DEF at $source_def"
  exit 1
fi
mkdir -p "$work"

# Run the check on two files and judge its exit code and its report
expect() {
  local name=$1 want=$2 pattern=$3 first=$4 second=$5 log=$work/$1.log
  echo "identity test: $name"
  $check "$first" "$second" > "$log" 2>&1
  local code=$?
  if { [ "$want" = pass ] && [ $code -eq 0 ]; } || { [ "$want" = fail ] && [ $code -ne 0 ]; }; then
    if grep -q -- "$pattern" "$log"; then
      echo "  ok: exit $code, $(grep -m1 -- "$pattern" "$log" | sed 's/^ *//')"
      passed=$((passed + 1))
      return
    fi
    echo "  FAILED: exit $code, but no line matches '$pattern'"
  else
    echo "  FAILED: exit $code, expected to $want"
  fi
  sed 's/^/    /' "$log"
  failed=$((failed + 1))
}

# Move the first signal pin 2.88 um along the y axis
awk '
  /^PINS / { inside = 1 }
  /^END PINS/ { inside = 0 }
  inside && !done && $1 == "-" && /USE SIGNAL/ { pin = $2 }
  inside && !done && pin != "" && ($2 == "FIXED" || $2 == "PLACED") { $5 += 2880; done = 1; print pin > "/dev/stderr" }
  { print }
' "$source_def" > "$work/pin_moved.def" 2> "$work/pin_moved.name"
echo "identity test: moved pin $(cat "$work/pin_moved.name") in $work/pin_moved.def"

# Turn the first macro by 180 degrees
awk '
  BEGIN { turned["N"] = "S"; turned["S"] = "N"; turned["FN"] = "FS"; turned["FS"] = "FN" }
  /^COMPONENTS / { inside = 1 }
  /^END COMPONENTS/ { inside = 0 }
  inside && !done && $1 == "-" && $3 ~ /^RM_IHPSG13/ && $(NF - 1) in turned {
    $(NF - 1) = turned[$(NF - 1)]; done = 1; print $2 > "/dev/stderr"
  }
  { print }
' "$source_def" > "$work/macro_turned.def" 2> "$work/macro_turned.name"
echo "identity test: turned macro $(cat "$work/macro_turned.name") in $work/macro_turned.def"

# Shift the first Metal5 strap of the supply nets by one track across its length
awk '
  /^SPECIALNETS / { inside = 1 }
  /^END SPECIALNETS/ { inside = 0 }
  inside && !done && $1 == "NEW" && $2 == "Metal5" && $3 > 0 && $6 == "STRIPE" && NF == 14 \
      && $8 != "*" && $9 != "*" && $12 != "*" && $13 != "*" {
    if ($9 == $13) { $9 += 420; $13 += 420 } else { $8 += 480; $12 += 480 }
    done = 1; print NR > "/dev/stderr"
  }
  { print }
' "$source_def" > "$work/strap_shifted.def" 2> "$work/strap_shifted.line"
echo "identity test: shifted the Metal5 strap of line $(cat "$work/strap_shifted.line") in $work/strap_shifted.def"

# Drop the PINS section
awk '/^PINS /, /^END PINS/ { next } { print }' "$source_def" > "$work/no_pins.def"
echo "identity test: removed the PINS section in $work/no_pins.def"

# Cut the closing parenthesis of a point in the third Metal5 strap
awk '
  /^SPECIALNETS / { inside = 1 }
  /^END SPECIALNETS/ { inside = 0 }
  inside && $1 == "NEW" && $2 == "Metal5" && $3 > 0 && $6 == "STRIPE" && NF == 14 && ++straps == 3 { $10 = ""; print NR > "/dev/stderr" }
  { print }
' "$source_def" > "$work/point_cut.def" 2> "$work/point_cut.line"
echo "identity test: cut a point of line $(cat "$work/point_cut.line") in $work/point_cut.def"

expect same pass "^identity: PASS" "$source_def" "$source_def"
expect pin_moved fail "^pins: .*FAIL" "$source_def" "$work/pin_moved.def"
expect macro_turned fail "^macros: .*FAIL" "$source_def" "$work/macro_turned.def"
expect strap_shifted fail "^power grid: .*FAIL" "$source_def" "$work/strap_shifted.def"
expect no_pins fail "no PINS section" "$source_def" "$work/no_pins.def"
expect point_cut fail "unparsed" "$source_def" "$work/point_cut.def"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
