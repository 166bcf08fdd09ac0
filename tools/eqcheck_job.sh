#!/usr/bin/env bash
# Equivalence job of a netlist against the RTL reference

set -euo pipefail

if [ $# -ne 8 ]; then
    echo "usage: $0 JOB_DIR TOP REFERENCE NETLIST HINTS LIBERTY REMOVED_PORTS CONSTANTS" >&2
    exit 5
fi
job_dir=$1
top=$2
reference=$3
netlist=$4
hints=$5
liberty=$6
removed_ports=$7
held_inputs=$8

for file in "$reference" "$reference.boxes" "$netlist" $liberty; do
    if [ ! -f "$file" ]; then
        echo "eqcheck job: missing $file" >&2
        exit 5
    fi
done

# Work in the real folder, with the inputs one folder below it, because the
# checker refuses a path through a symbolic link and inputs in its own folder
mkdir -p "$job_dir"
job_dir=$(readlink -f "$job_dir")
rm -rf "$job_dir/in" "$job_dir/job.yaml" "$job_dir/report.json" "$job_dir/eqcheck.log"
mkdir -p "$job_dir/in"
cp "$reference" "$job_dir/in/reference.v"
cp "$reference.boxes" "$job_dir/in/reference.v.boxes"

# Take the scan outputs off a copy of the netlist, as they are off the reference
python3 - "$netlist" "$job_dir/in/netlist.v" $removed_ports <<'PYTHON'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"eqcheck job: no module header in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"eqcheck job: {source} has no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)",
                          r"\1wire\2", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"eqcheck job: no output declaration of {port} in {source}")
open(target, "w").write(text)
PYTHON

hint_line=""
if [ -n "$hints" ]; then
    cp -r "$hints" "$job_dir/in/hints"
    hint_line="hints: ['in/hints']"
fi

# Hold the inputs given as NAME=VALUE, such as the scan enable at 0
constants=""
for pair in $held_inputs; do
    constants="$constants${constants:+, }${pair%%=*}: ${pair#*=}"
done
constants="{$constants}"

libraries=$(printf "'%s', " $liberty)
cat > "$job_dir/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: $constants
$hint_line
threads: ${THREADS:-8}
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Run the check; only exit 0 is a proof
echo "eqcheck job: $netlist against $reference in $job_dir"
status=0
(cd "$job_dir" && eqcheck --config job.yaml > run.txt 2>&1) || status=$?
grep "Verdict:" "$job_dir/run.txt" || tail -5 "$job_dir/run.txt"
if [ $status -ne 0 ]; then
    echo "eqcheck job: FAIL (exit $status)"
    exit 1
fi
echo "eqcheck job: PASS"
