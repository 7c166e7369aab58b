#!/usr/bin/env bash
# Equivalence of the final netlist with the RTL
set -euo pipefail

if [ $# -lt 5 ]; then
  echo "usage: tools/equiv.sh WORK FINAL_NETLIST SYNTH_NETLIST STAGES SOURCE.." >&2
  exit 2
fi

# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the real work folder and reads copies one folder below.
work=$(realpath -m "$1")
final=$(realpath "$2")
synth=$(realpath "$3")
stages=$(realpath "$4")
shift 4
sources=("$@")
budget=${EQUIV_BUDGET:-600}
jobs=${EQUIV_JOBS:-layout rtl}
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libraries=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
           "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"
           "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib")
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done
start=$SECONDS

rm -rf "$work/in"
mkdir -p "$work/in"

# Reference from the RTL, without the scan outputs
echo "equiv: reference from ${#sources[@]} sources"
gatesyn ref --top ncm "${library_options[@]}" --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${sources[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; echo "equiv: FAILED, no reference"; exit 1; }
awk '$1 != "wire" && $1 != "memory" && $1 != "module" && $1 != "file" {print "equiv: reference finding: " $0}' \
  "$work/in/ref.findings"

# Copies of the netlists for the check
# The scan outputs go, and a lockup latch, which only scan data pins read,
# becomes a buffer: with scan_en held at 0 neither can reach a compared pin,
# and a latch without a partner would leave its readers unpaired.
echo "equiv: netlists without the scan outputs"
python3 - "$synth" "$work/in/synth.v" "$final" "$work/in/final.v" <<'EOF'
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def without_scan_outputs(text):
    end = text.index(");")
    header = re.sub(r",\s*scan_out\b", "", text[:end])
    header = re.sub(r"\bscan_out\s*,\s*", "", header)
    text, count = re.subn(r"^(\s*)output(\s*\[15:0\]\s*)scan_out;", r"\1wire\2scan_out;", header + text[end:],
                          count=1, flags=re.M)
    if count != 1:
        sys.exit("equiv: no scan_out port in the netlist")
    return text


def lockups_as_buffers(text):
    instances = {name.strip(): (master, dict((pin, net.strip()) for pin, net in PIN.findall(body)))
                 for master, name, body in INSTANCE.findall(text)}
    readers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in ("X", "Y", "Q", "Q_N"):
                readers.setdefault(net, []).append((name, pin))
    latches = [(name, master, pins) for name, (master, pins) in instances.items() if "GATE_N" in pins]
    for name, master, pins in latches:
        pending = [pins["Q"]]
        while pending:
            for reader, pin in readers.get(pending.pop(), []):
                reader_master, reader_pins = instances[reader]
                if reader_master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                    pending.append(reader_pins["X"])
                elif pin != "SCD":
                    sys.exit(f"equiv: latch {name} drives {reader}/{pin}, not only scan data pins")
        pattern = re.compile(re.escape(master) + r"\s+\\?" + re.escape(name) + r"\s*\(.*?\);", re.S)
        buffer = f"sg13g2_buf_1 {name} (.A({pins['D']} ), .X({pins['Q']} ));"
        text, count = pattern.subn(lambda match: buffer, text, count=1)
        if count != 1:
            sys.exit(f"equiv: latch {name} not found")
        print(f"equiv: lockup latch {name} taken as a buffer")
    return text


synth_in, synth_out, final_in, final_out = sys.argv[1:]
with open(synth_out, "w") as out:
    out.write(without_scan_outputs(open(synth_in).read()))
with open(final_out, "w") as out:
    out.write(lockups_as_buffers(without_scan_outputs(open(final_in).read())))
EOF
cp -r "$stages" "$work/in/stages"

# Jobs
# The RTL against the synthesized netlist, guided by the synthesis stages,
# then the synthesized netlist against the final one, flip-flop by flip-flop.
# The RTL against the final netlist in one job stays undecided for minutes.
# Two clocks need control_rule off.
library_list=$(printf "'%s', " "${libraries[@]}")
common="liberty_files: [${library_list%, }]
clock: ['clk', 'axi_clk']
control_rule: off
constants: {scan_en: 0}
budget_wall_s: $budget
threads: 2"

cat > "$work/rtl.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: 'ncm'
verilog_design2_top: 'ncm'
$common
mode: replace
golden_x: free
coarse_cells: true
hints: ['in/stages']
report_json: 'rtl.json'
log_file: 'rtl.log'
EOF

cat > "$work/layout.yaml" <<EOF
input_paths: ['in/synth.v', 'in/final.v']
verilog_design1_top: 'ncm'
verilog_design2_top: 'ncm'
$common
mode: strict
report_json: 'layout.json'
log_file: 'layout.log'
EOF

# Run both proofs
failed=0
for job in $jobs; do
  case $job in
    rtl) echo "equiv: RTL against the synthesized netlist" ;;
    layout) echo "equiv: synthesized netlist against the final netlist" ;;
  esac
  job_start=$SECONDS
  status=0
  (cd "$work" && eqcheck --config "$job.yaml") 2>&1 | tee "$work/$job.out" \
    | sed -u -n 's/^eqcheck: \(the search is at work.*\)$/equiv:   \1/p' || status=$?
  grep -h "Verdict" "$work/$job.out" | sed 's/^.*Verdict: /equiv: /' | cut -c1-400
  echo "equiv: $job exit $status after $((SECONDS - job_start)) s"
  if [ "$status" -ne 0 ]; then
    grep -h "diagnosis" "$work/$job.out" | sed 's/^.*diagnosis: /equiv:   /' | cut -c1-300
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "equiv: FAILED after $((SECONDS - start)) s, logs in $work"
  exit 1
fi
case $jobs in
  *rtl*) echo "equiv: PASSED, $(basename "$final") equals the RTL, in $((SECONDS - start)) s" ;;
  *) echo "equiv: PASSED, $(basename "$final") equals $(basename "$synth") ($jobs), in $((SECONDS - start)) s" ;;
esac
