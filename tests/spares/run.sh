#!/usr/bin/env bash
# Spare cell, scan and floorplan checks against faulty copies of the final revision

set -u

# Take the layouts, the netlist and the work folder from the arguments, if given
root=$(cd "$(dirname "$0")/../.." && pwd)
results=$root/build/flow/results/ihp-sg13g2/ncm/ncm_sinr
placed_def=${1:-$root/build/ncm_sinr/def/3_place.def}
final_def=${2:-$results/6_final.def}
netlist=${3:-$results/6_final.v}
work=${4:-$root/build/ncm_sinr/spares}
spares_def=${5:-$placed_def}
revision=${6:-ncm_sinr}
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
faults="python3 $root/tests/spares/faults.py"
passed=0
failed=0

for input in "$placed_def" "$final_def" "$netlist" "$spares_def"; do
  if [ ! -s "$input" ]; then
    echo "spares test: no file at $input"
    exit 1
  fi
done
mkdir -p "$work"

# Run a check and judge its exit code and its report
expect() {
  local name=$1 want=$2 pattern=$3 log=$work/$1.log
  shift 3
  echo "spares test: $name"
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

floorplan() {
  python3 "$root/scripts/check_floorplan.py" "$@"
}

scan() {
  python3 "$root/tests/scan/scan_bench.py" "$1" "$models" "$2"
}

spares() {
  python3 "$root/scripts/check_spares.py" "$spares_def" "$1"
}

# Checks on the layout as built
expect floorplan pass "every flop: .* spare flops" floorplan "$placed_def" "$revision"
expect scan pass "spare flip-flops left off the chains" scan "$netlist" "$work/scan"
expect spares pass "^check_spares: .* 0 failed" spares "$final_def"

# Leave one design flip-flop off its chain
if [ -s "$work/scan/chains.txt" ]; then
  echo "spares test: took $($faults skip_def "$placed_def" "$work/flop_off.def" "$work/scan/chains.txt") off chain 5 in $work/flop_off.def"
  echo "spares test: took $($faults skip_netlist "$netlist" "$work/flop_off.v" "$work/scan/chains.txt") off chain 5 in $work/flop_off.v"
else
  echo "spares test: no chain list from the scan trace"
fi
expect floorplan_flop_off fail "FAIL  every flop: 1 scan flops on no chain" floorplan "$work/flop_off.def" "$revision"
expect scan_flop_off fail "1 scan flip-flops lie on no chain" scan "$work/flop_off.v" "$work/scan_flop_off"

# Utilization against the other revision's band, and with cells removed
expect base_band fail "FAIL  utilization: .* for base" floorplan "$placed_def" base
echo "spares test: removed $($faults thin_def "$placed_def" "$work/thinned.def" 20) standard cells in $work/thinned.def"
expect thinned fail "FAIL  utilization" floorplan "$work/thinned.def" "$revision"

# Spares moved, removed, used or untied
echo "spares test: moved $($faults move_spare "$final_def" "$work/spare_moved.def") by a site"
expect spare_moved fail "FAIL  unmoved" spares "$work/spare_moved.def"
echo "spares test: removed $($faults drop_spare "$final_def" "$work/spare_removed.def")"
expect spare_removed fail "FAIL  all kept" spares "$work/spare_removed.def"
echo "spares test: put $($faults use_spare "$final_def" "$work/spare_used.def")"
expect spare_used fail "FAIL  outputs open" spares "$work/spare_used.def"
echo "spares test: untied $($faults open_spare "$final_def" "$work/spare_open.def")"
expect spare_open fail "FAIL  inputs tied" spares "$work/spare_open.def"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
