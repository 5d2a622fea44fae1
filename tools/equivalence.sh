#!/bin/bash
# Equivalence of a layout netlist with the RTL
set -euo pipefail

netlist=$1
stages=$2
work=$3
mkdir -p "$work/in"
work=$(realpath "$work")

# Reference from the RTL, without the scan outputs that the layout adds
echo "equivalence: writing the reference"
libs=()
for lib in $LIBS_SLOW; do
  libs+=(--lib "$lib")
done
gatesyn ref --top "$DESIGN" "${libs[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# Candidate: the layout netlist with the scan outputs made inner wires
echo "equivalence: preparing $netlist"
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
if "scan_out" in head or not re.search(r"wire (\[\d+:\d+\] )?scan_out;", body):
    sys.exit("equivalence: scan_out not found in the netlist's ports")
open(sys.argv[2], "w").write(head + ";" + body)
PY
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

# Job: functional mode with scan held off, both clocks
quoted() { printf "'%s', " "$@" | sed 's/, $//'; }
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [$(quoted $LIBS_SLOW)]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'fabric_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: ${EQUIV_WALL_S:-1800}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

echo "equivalence: proving $netlist against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "equivalence: FAIL (exit $status), see $work/run.log"
  exit 1
fi
echo "equivalence: PASS"
