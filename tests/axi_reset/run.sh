#!/usr/bin/env bash
# AXI and RE link reset tests on copies with planted faults
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${1:?give the build folder}
rtl=$(cd "${2:?give the RTL folder}" && pwd)
make=${MAKE:-make}

# MODELS names the kit's cell and SRAM models, as the Makefile lists them.
: "${MODELS:?set MODELS to the cell and SRAM models of the kit}"

mkdir -p "$build"
build=$(cd "$build" && pwd)
failures=0

# Each fault is one exact text change in one file and the test that must
# catch it: name, test, file, old text, new text.
faults=(
  "hold_one|sweep|ncm.sv|    .HOLD_STAGES(4)|    .HOLD_STAGES(1)"
  "hold_three|sweep|ncm.sv|    .HOLD_STAGES(4)|    .HOLD_STAGES(3)"
  "ready_on_core_reset|sweep|ncm.sv|    .ready_reset_n(core_reset_early_n),|    .ready_reset_n(core_reset_n),"
  "slverr_on_core_reset|sweep|ncm_axil.sv|          if (!core_reset_early_n) begin\n            s_axi_bvalid <= request_write;|          if (!core_reset_n) begin\n            s_axi_bvalid <= request_write;"
  "readies_on_core_reset|sweep|ncm_axil.sv|          if (core_reset_early_n && s_axi_awvalid && s_axi_wvalid) begin|          if (core_reset_n && s_axi_awvalid && s_axi_wvalid) begin"
  "accept_without_handshake|handshake|ncm_axil.sv|          if (!write_taken && !read_taken) begin|          if (1'b0) begin"
  "write_taken_without_ready|handshake|ncm_axil.sv|  assign write_taken    = s_axi_awready && s_axi_awvalid && s_axi_wvalid;|  assign write_taken    = s_axi_awvalid && s_axi_wvalid;"
)

for entry in "${faults[@]}"; do
  IFS='|' read -r name test file old new <<< "$entry"
  folder=$build/$name
  rm -rf "$folder"
  mkdir -p "$folder/rtl"
  cp "$rtl"/*.sv "$folder/rtl/"

  # plant the fault, which must match exactly once
  if ! python3 - "$folder/rtl/$file" "$old" "$new" <<'PYTHON'
import sys
path, old, new = sys.argv[1], sys.argv[2].replace("\\n", "\n"), sys.argv[3].replace("\\n", "\n")
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"the text to change occurs {text.count(old)} times")
open(path, "w").write(text.replace(old, new))
PYTHON
  then
    echo "axi-reset-faults: $name: not applied in $file"
    failures=$((failures + 1))
    continue
  fi

  printf '%s\n' +define+FUNCTIONAL $MODELS "$folder"/rtl/*.sv "$here/ncm_axi_reset_tb.sv" > "$folder/files.f"
  "$make" --no-print-directory -C "$root" unit-sim UNIT_FILES="$folder/files.f" UNIT_TOP=ncm_axi_reset_tb \
    UNIT_ARGS="+test=$test" > "$folder/sim.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "axi-reset: FAILED" "$folder/sim.log"; then
    echo "axi-reset-faults: $name: caught by the $test test ($(grep -c '^ERROR' "$folder/sim.log") errors)"
    grep -m 1 "^ERROR" "$folder/sim.log" | sed 's/^ERROR: [^ ]* /    /'
  else
    echo "axi-reset-faults: $name: MISSED by the $test test (exit $status), log in $folder/sim.log"
    failures=$((failures + 1))
  fi
done

echo "axi-reset-faults: ${#faults[@]} faults, $failures missed or not applied"
[ "$failures" -eq 0 ]
