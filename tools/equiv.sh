#!/bin/bash
# Equivalence of a layout netlist with the RTL
# usage: tools/equiv.sh TOP NETLIST STAGES WORK_DIR LIBERTY_FILES RTL_FILES
set -euo pipefail

top=$1
netlist=$(readlink -f "$2")
stages=$(readlink -f "$3")
work=$(readlink -m "$4")
libs=$5
shift 5

# Inputs one folder below the working folder, with no links in the path
rm -rf "$work"
mkdir -p "$work/in"
[ -d "$stages" ] || { echo "equiv: no synthesis stages in $stages"; exit 1; }
cp -r "$stages" "$work/in/stages"

# Write the reference without the scan outputs
echo "equiv: writing the reference of $top"
lib_words=()
for lib in $libs; do lib_words+=(--lib "$lib"); done
gatesyn ref --top "$top" "${lib_words[@]}" --remove-port scan_out --ignore-assertions \
    --findings "$work/in/ref.found" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# Take the scan outputs off a copy of the netlist
python3 "$(dirname "$0")/drop_ports.py" scan_out < "$netlist" > "$work/in/net.v"

lib_list=$(printf "'%s', " $libs)

# A reset to start both designs from, as NAME=VALUE, where asked for
reset_lines=""
if [ -n "${EQUIV_RESET:-}" ]; then
    reset_lines="reset: {${EQUIV_RESET%%=*}: ${EQUIV_RESET#*=}}
reset_cycles: 2"
fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
${reset_lines}
hints: ['in/stages']
threads: ${FLOW_THREADS:-8}
budget_wall_s: ${EQUIV_BUDGET:-1800}
report_json: 'report.json'
log_file: 'equiv.log'
JOB

echo "equiv: proving $(basename "$netlist") against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
    echo "equiv: FAILED with exit code $status"
    exit 1
fi
echo "equiv: netlist equals the RTL"
