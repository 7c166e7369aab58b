#!/usr/bin/env bash
# Metal change checks against faulty copies of their inputs

set -u

# Take the layouts, the change's folder and the work folder from the arguments, if given
root=$(cd "$(dirname "$0")/../.." && pwd)
final=${1:-$root/build/flow/results/ihp-sg13g2/ncm/ncm_sinr}
metal=${2:-$root/build/flow/results/ihp-sg13g2/ncm/ncm_sinr_m1}
change=${3:-$root/build/ncm_sinr_m1/eco}
work=${4:-$root/build/ncm_sinr_m1/faults}
make=${MAKE:-make}
threads=${THREADS:-4}
python_klayout=${PYTHON_EXE:-}
layers=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
tech_lef=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
faults="python3 $root/tests/eco/faults.py"
passed=0
failed=0

for input in "$final/6_final.def" "$final/6_final.gds" "$metal/6_final.def" "$metal/6_final.gds" "$metal/6_final.odb" \
    "$change/change.json" "$change/before/clock_slow.txt" "$change/after/clock_slow.txt" "$change/after/timing_slow.txt" \
    "$tech_lef" "$layers"; do
  if [ ! -s "$input" ]; then
    echo "eco test: no file at $input"
    exit 1
  fi
done
if [ -z "$python_klayout" ]; then
  echo "eco test: PYTHON_EXE names no Python with KLayout"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Run a check and judge its exit code and its report
expect() {
  local name=$1 want=$2 pattern=$3 log=$work/$1.log
  shift 3
  echo "eco test: $name"
  "$@" > "$log" 2>&1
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
  tail -20 "$log" | sed 's/^/    /'
  failed=$((failed + 1))
}

# A build folder of its own for the make targets, on the two layouts
scratch=$work/build
mkdir -p "$scratch/flow/results/ihp-sg13g2/ncm"
ln -s "$final" "$scratch/flow/results/ihp-sg13g2/ncm/ncm_sinr"
ln -s "$metal" "$scratch/flow/results/ihp-sg13g2/ncm/ncm_sinr_m1"

scratch_make() {
  $make --no-print-directory -C "$root" BUILD="$scratch" THREADS="$threads" "$@"
}

start() {
  python3 "$root/scripts/eco_start.py" "$root/eco/m1/start.sha256" "$1" "$2"
}

made_nothing() {
  local file
  for file in start.txt change.v routed.def; do
    if [ -e "$scratch/ncm_sinr_m1/eco/$file" ]; then
      echo "eco test: $file was made after the start was refused"
      return 1
    fi
  done
  echo "eco test: the refused start made nothing"
}

# Start of the change: the released layout, a cell moved, other dates and a shape moved
echo "eco test: moved $($faults move_cell "$final/6_final.def" "$work/cell_moved.def") by a site in $work/cell_moved.def"
echo "eco test: dated $($faults redate_gds "$final/6_final.gds" "$work/redated.gds") anew in $work/redated.gds"
echo "eco test: moved the $($faults nudge_gds "$final/6_final.gds" "$work/nudged.gds") in $work/nudged.gds"
expect start_released pass "^start: pass  the start layout is the released one" start "$final/6_final.def" "$final/6_final.gds"
expect start_cell_moved fail "^start: FAIL  6_final.def" scratch_make m1-flow ECO_START="$work/cell_moved.def"
expect start_refused_alone pass "made nothing" made_nothing
expect start_redated pass "^start: pass  6_final.gds" start "$final/6_final.def" "$work/redated.gds"
expect start_nudged fail "^start: FAIL  6_final.gds" start "$final/6_final.def" "$work/nudged.gds"

# Front-end XOR with one shape added on Activ
echo "eco test: drew $($python_klayout "$root/tests/eco/faults.py" add_activ "$metal/6_final.gds" "$work/activ_added.gds" \
  "$layers") on Activ in $work/activ_added.gds"
expect xor_activ_added fail "^xor: FAIL  Activ.drawing differs" \
  "$python_klayout" "$root/scripts/frontend_xor.py" "$final/6_final.gds" "$work/activ_added.gds" --threads "$threads"

# Route with antenna ratios a hundred times lower: diodes given, still over
echo "eco test: cut $($faults cut_antenna "$tech_lef" "$work/tech_cut.lef" 100) a hundredfold in $work/tech_cut.lef"
expect antenna_cut fail "^antennas: FAIL  .* nets of the change over the ratios with a spare diode" \
  scratch_make REVISION=ncm_sinr_m1 TECH_LEF="$work/tech_cut.lef" eco-route
expect antenna_diodes pass "^map: diode " grep "^map: diode " "$scratch/ncm_sinr_m1/eco/map.txt"

# Timing after the change with a bar above the slow corner's slack
# The bar is set 0.5 ns above the worst setup slack that the change recorded,
# since each start gives the register's D pins slack of its own.
setup=$(sed -nE 's/^eco timing: slow worst at the [0-9]+ D pins: setup ([-+][0-9.]+) ns.*/\1/p' \
  "$change/after/timing_slow.txt")
if [ -z "$setup" ]; then
  echo "eco test: no slow setup slack at the D pins in $change/after/timing_slow.txt"
  exit 1
fi
bar=$(awk -v slack="$setup" 'BEGIN { printf "%.3f", slack + 0.5 }')
echo "eco test: slack bar $bar ns, 0.5 ns above the change's slow setup slack of $setup ns"
mkdir -p "$scratch/ncm_sinr_m1/eco/before"
cp "$change"/before/clock_*.txt "$scratch/ncm_sinr_m1/eco/before/"
expect timing_bar fail "^eco timing: FAIL  slow setup" \
  scratch_make REVISION=ncm_sinr_m1 ECO_CORNERS=slow ECO_MIN_SLACK="$bar" eco-after

# Clock checks before and after, and a check failed in a copy
echo "eco test: failed '$($faults fail_clock "$change/before/clock_slow.txt" "$work/clock_failed.txt")' in $work/clock_failed.txt"
# Drop the closing line whatever its verdict: a start whose slow corner
# already fails a clock check closes with FAILED, not passed.
grep -vE "^clock: [a-z]+ corner (passed|FAILED [0-9]+ checks)$" "$change/after/clock_slow.txt" > "$work/clock_cut.txt"
expect clock_as_built pass "^clock compare: pass" \
  python3 "$root/scripts/eco_clock_compare.py" "$change/before/clock_slow.txt" "$change/after/clock_slow.txt"
expect clock_failed fail "^clock compare: FAIL  failed after the change, passed before" \
  python3 "$root/scripts/eco_clock_compare.py" "$change/before/clock_slow.txt" "$work/clock_failed.txt"
expect clock_cut fail "^clock compare: FAIL  .*no summary line" \
  python3 "$root/scripts/eco_clock_compare.py" "$change/before/clock_slow.txt" "$work/clock_cut.txt"

# Spare cells of the metal layout: as built, one more spare in use, one rewired
spares() {
  python3 "$root/scripts/check_spares.py" "$final/6_final.def" "$1" --change "$change/change.json"
}
echo "eco test: put $($faults use_spare "$metal/6_final.def" "$work/spare_used.def" "$change/change.json")"
echo "eco test: moved $($faults rewire_spare "$metal/6_final.def" "$work/spare_rewired.def" "$change/change.json")"
expect spares_as_built pass "^check_spares: .* 0 failed" spares "$metal/6_final.def"
expect spare_used fail "FAIL  in use: .* is in use and not in the change" spares "$work/spare_used.def"
expect spare_rewired fail "FAIL  wired as the change" spares "$work/spare_rewired.def"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
