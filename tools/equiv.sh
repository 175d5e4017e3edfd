#!/bin/bash
# Equivalence of a level's placed or routed netlist with its RTL, by eqcheck.
# Usage: tools/equiv.sh LEVEL NETLIST STAGES_DIR WORK_DIR CLOCKS RESETS -- LIBS -- RTL_FILES
# RESETS lists NAME=VALUE pairs that hold the design in reset. EQUIV_BLACKBOX names modules that
# both sides keep as black boxes, compared at their pins alone (a top's partitions).
set -euo pipefail

level=$1 netlist=$2 stages=$3 work=$4 clocks=$5 resets=$6
shift 6
[ "$1" = "--" ] && shift
libs=()
while [ "$1" != "--" ]; do libs+=("$1"); shift; done
shift
rtl=("$@")

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/ref" "$work/net" "$work/stages"
mkdir -p "$work/ref" "$work/net"
cp -r "$stages" "$work/stages"

blackboxes=()
for module in ${EQUIV_BLACKBOX:-}; do
  blackboxes+=(--blackbox "$module")
done

gatesyn ref --top "$level" "${blackboxes[@]}" --remove-port scan_out -o "$work/ref/ref.v" --findings "$work/findings.txt" \
  $(printf -- '--lib %s ' "${libs[@]}") "${rtl[@]}" > "$work/ref.log" 2>&1

# The scan outputs leave the netlist too: scan_en is held low, so they
# carry nothing the RTL has.
perl -0pe 's/^(module\s+\w+\s*\([^;]*?)\bscan_out\s*,\s*/$1/m; s/^(\s*)output\s+(\[\d+:0\]\s*)?scan_out\s*;/$1wire $2scan_out;/m' \
    "$netlist" > "$work/net/net.v"

# An x that the RTL leaves open (a read past the end of an array) may
# take any value in the netlist.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/findings.txt"; then
  golden_x=dont_care
fi

lib_list=$(printf "'%s', " "${libs[@]}")
clock_list=$(printf "'%s', " $clocks)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: $level
verilog_design2_top: $level
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clock_list%, }]
reset: {$(sed 's/=/: /g; s/ \([a-z]\)/, \1/g' <<< "$resets")}
reset_cycles: 4
constants: {scan_en: 0, scan_mode: 0}
ignored_cells: [TAPCELL_ASAP7_75t_R]
hints: ['stages']
report_json: report.json
log_file: eqcheck.log
threads: ${THREADS:-8}
budget_wall_s: 480
JOB
if [ "$(wc -w <<< "$clocks")" -gt 1 ]; then
  echo "control_rule: off" >> "$work/job.yaml"
fi

# The checker's exit status in the project's terms: 0 proven equal, 1 a difference found, any
# other status (no answer within the budget, a crash) undecided. Only 0 passes.
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "equivalence $level: proven equal" ;;
  1) echo "equivalence $level: not equal, a difference found" ;;
  *) echo "equivalence $level: undecided (exit $status)" ;;
esac
exit $status
