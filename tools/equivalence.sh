#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

if [[ $# -lt 6 ]]; then
    echo "usage: $0 TOP WORK NETLIST HINTS RTL_FILES... -- LIBS... [-- CLOCKS...]" >&2
    exit 2
fi

top=$1
work=$2
netlist=$3
hints=$4
shift 4
sources=()
while [[ $# -gt 0 && $1 != -- ]]; do sources+=("$1"); shift; done
shift
libs=()
while [[ $# -gt 0 && $1 != -- ]]; do libs+=("$1"); shift; done
[[ $# -gt 0 ]] && shift
clocks=("$@")
[[ ${#clocks[@]} -gt 0 ]] || clocks=(clk)

# Run in the real folder with the inputs one folder below, since the checker refuses
# paths through a link and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/inputs" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/inputs"

# reference without the scan outputs
echo "equivalence: reference of $top"
lib_options=()
for lib in "${libs[@]}"; do lib_options+=(--lib "$lib"); done
$SYNTH_TOOL ref --top "$top" "${lib_options[@]}" --remove-port scan_out \
    --findings "$work/inputs/findings.txt" -o "$work/inputs/ref.v" "${sources[@]}" \
    > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# candidate without the scan outputs
echo "equivalence: candidate $netlist"
python3 - "$netlist" "$work/inputs/net.v" "$top" <<'EOF'
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
start = re.search(rf"\bmodule\s+{re.escape(top)}\s*\(", text)
if not start:
    sys.exit(f"equivalence: no module {top} in {source}")
end = text.index(");", start.end())
ports = [port.strip() for port in text[start.end():end].split(",")]
kept = [port for port in ports if port != "scan_out"]
if len(kept) != len(ports) - 1:
    sys.exit(f"equivalence: {top} in {source} has no port scan_out")
body_end = text.index("endmodule", end)
body = text[end:body_end]
body, count = re.subn(r"\boutput\s+(\[[^\]]+\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
if count != 1:
    sys.exit(f"equivalence: no declaration of scan_out in {source}")
text = text[:start.end()] + ", ".join(kept) + body + text[body_end:]
open(target, "w").write(text)
EOF

# hints from the synthesis stages
if [[ -n $hints && -d $hints ]]; then
    cp -r "$hints" "$work/inputs/stages"
    hint_line="hints: ['inputs/stages']"
else
    hint_line="hints: []"
fi

# Let an x of the reference stand for any value only where the reference holds one.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/inputs/findings.txt"; then
    golden_x=dont_care
fi

# job
quoted_libs=$(printf "'%s', " "${libs[@]}")
quoted_clocks=$(printf "'%s', " "${clocks[@]}")
{
    echo "input_paths:"
    echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"
    echo "  - ['inputs/net.v', 'inputs/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [${quoted_libs%, }]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [${quoted_clocks%, }]"
    [[ ${#clocks[@]} -gt 1 ]] && echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "$hint_line"
    echo "budget_wall_s: $EQUIV_BUDGET_S"
    echo "threads: $THREADS"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# proof
echo "equivalence: proving $top (budget ${EQUIV_BUDGET_S} s)"
cd "$work"
status=0
$EQUIV_TOOL --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
    0) echo "equivalence: $top PASS" ;;
    1) echo "equivalence: $top FAIL, not equivalent" ;;
    2) echo "equivalence: $top FAIL, no answer" ;;
    *) echo "equivalence: $top FAIL, exit $status" ;;
esac
exit $status
