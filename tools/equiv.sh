#!/usr/bin/env bash
# Equivalence of a layout netlist (first argument) with the RTL, in a work folder (second)
set -euo pipefail

netlist=$1
top=caiman_ddc
# eqcheck refuses paths through a link and inputs in its own folder
work=$(realpath -m "$2")
inputs=$work/in
rm -rf "$work"
mkdir -p "$inputs"

# Slow-corner Liberty of the layout, SLVT and macros included
libraries=$(tclsh <<'TCL'
source flow/settings.tcl
puts [join $layout_libs(SS) "\n"]
TCL
)
lib_flags=()
while read -r library; do lib_flags+=(--lib "$library"); done <<<"$libraries"

# Reference from the RTL, without the scan outputs that the layout stitches
source_flags=()
for dir in ${RTL_INCLUDES:-}; do source_flags+=(-I "$dir"); done
for define in ${RTL_DEFINES:-}; do source_flags+=(-D "$define"); done
gatesyn ref --top "$top" "${lib_flags[@]}" --remove-port scan_out --findings "$inputs/ref.findings" \
    -o "$inputs/ref.v" "${source_flags[@]}" $RTL_FILES > "$work/ref.log" 2>&1 \
    || { tail -n 20 "$work/ref.log"; exit 1; }

# The netlist's scan outputs become inner wires
python3 - "$netlist" "$inputs/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r"\s*scan_out,|,\s*scan_out(?=\s*$)", "", text[:header_end])
body = re.sub(r"^(\s*)output(\s+\[15:0\]\s+scan_out;)", r"\1wire\2", text[header_end:], count=1, flags=re.M)
if header == text[:header_end] or body == text[header_end:]:
    sys.exit("no scan_out port in " + sys.argv[1])
open(sys.argv[2], "w").write(header + body)
PY

# Job: both clocks, scan and test held at 0, the pulse guard off for two clocks
quoted_libs=$(sed "s/.*/'&'/" <<<"$libraries" | paste -sd, -)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$quoted_libs]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk, hclk]
constants: {scan_en: 0, test_mode: 0}
control_rule: off
threads: ${EQUIV_THREADS:-8}
budget_wall_s: ${EQUIV_BUDGET_S:-1800}
report_json: 'report.json'
log_file: 'equiv.log'
YAML

# Only exit 0 is a proof
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 5 run.log
if [ "$status" -ne 0 ]; then
    echo "equivalence: no proof (exit $status), see $work/run.log"
    exit 1
fi
echo "equivalence: proved"
