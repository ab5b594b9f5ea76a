#!/bin/bash
set -euo pipefail

netlist=$1
scan=$2
wall=$3
threads=$4
work=$5
synth=$6
shift 6
sources=("$@")

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=($(ls $lib_dir/asap7sc7p5t_{SEQ,SIMPLE,INVBUF,AO,OA}_{LVT,RVT,SLVT}_SS_nldm_2*.lib*) $lib_dir/fakeram7_256x256.lib)

# The checker refuses paths through links and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)
cp -r "$synth/stages" "$synth/hints" "$work/in/"

# reference
reference_options=()
if [ "$scan" = 1 ]; then
    reference_options+=(--remove-port scan_out)
fi
gatesyn ref --top sed ${libs[@]/#/--lib } "${reference_options[@]}" --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1

# netlist, without the scan outputs where chains are stitched
if [ "$scan" = 1 ]; then
    python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
start = re.search(r"\bmodule\s+sed\s*\(", text)
end = text.index(");", start.end())
ports = [port.strip() for port in text[start.end():end].split(",")]
header = text[:start.end()] + ",\n    ".join(port for port in ports if port != "scan_out") + text[end:]
body, count = re.subn(r"\boutput\s+(\[15:0\]\s*)?scan_out\s*;", r"wire \1scan_out;", header)
if count != 1:
    sys.exit("scan_out is not an output of the netlist")
open(sys.argv[2], "w").write(body)
PYTHON
else
    cp "$netlist" "$work/in/net.v"
fi

# An x of the RTL may take any value only where the reference has one.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'sed'"
    echo "verilog_design2_top: 'sed'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['core_clk', 'apb_clk']"
    echo "control_rule: off"
    if [ "$scan" = 1 ]; then
        echo "constants: {scan_en: 0}"
    fi
    sed -n 's/^# the job needs //p' "$work/in/hints/hints.lec"
    echo "hints: ['in/hints', 'in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "report_json: 'report.json'"
} > "$work/job.yaml"

cd "$work"
status=0
timeout $((wall + 300)) nice eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -h 'Verdict' eqcheck.log || tail -5 eqcheck.log
exit $status
