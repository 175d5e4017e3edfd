#!/usr/bin/env bash
# Four-state reset check of kdt_top in poppy: tools/reset_x_check.sh [NETLIST.v ...]
set -uo pipefail

cd "$(dirname "$0")/.."

stop() {
  echo "reset_x_check: $*" >&2
  exit 2
}

SIM_TOOL=${SIM_TOOL:-poppy}
RTL_DIR=${RTL_DIR:-rtl}
XCHECK_DIR=${XCHECK_DIR:-build/xcheck}
THREADS=${THREADS:-2}
SEED=${SEED:-1}
TIME_LIMIT=${TIME_LIMIT:-3600}
BENCH=tests/reset_x_tb.sv

command -v "$SIM_TOOL" > /dev/null || stop "$SIM_TOOL not found"
[ -f "$BENCH" ] || stop "$BENCH missing"
[ -f "$RTL_DIR/kdt_pkg.sv" ] || stop "$RTL_DIR/kdt_pkg.sv missing"
compgen -G "tb/models/*.sv" > /dev/null || stop "no macro models in tb/models"
for netlist in "$@"; do
  [ -s "$netlist" ] || stop "netlist $netlist missing or empty"
done

# run folder
if [ $# -eq 0 ]; then
  RUN_DIR=${RUN_DIR:-$XCHECK_DIR/rtl}
else
  RUN_DIR=${RUN_DIR:-$XCHECK_DIR/netlist}
fi
rm -rf "$RUN_DIR"
mkdir -p "$RUN_DIR"
FILE_LIST=$RUN_DIR/files.f
LOG=$RUN_DIR/sim.log

# A netlist replaces the RTL file of every module that it defines, so the top's netlist
# can run with the partitions' RTL or with their netlists.
replaced=" "
for module in $(sed -n 's/^[[:space:]]*module[[:space:]]\+\([A-Za-z_0-9$]\+\).*/\1/p' "$@" /dev/null | sort -u); do
  replaced+="$module "
done

# The kit's models come in RVT only. We derive the LVT and SLVT cells from them by name,
# and drop the UDPs from those copies, so that they share the RVT files' UDPs.
cell_files=()
if [ $# -gt 0 ]; then
  [ -n "${FLOW_HOME:-}" ] || stop "FLOW_HOME not set"
  CELL_DIR=$FLOW_HOME/platforms/asap7/verilog/stdcell
  compgen -G "$CELL_DIR/asap7sc7p5t_*_RVT_*.v" > /dev/null || stop "no cell models in $CELL_DIR"
  mkdir -p "$RUN_DIR/cells"
  for source in "$CELL_DIR"/asap7sc7p5t_*_RVT_*.v "$CELL_DIR/empty.v"; do
    cell_files+=("$source")
    for vt in L SL; do
      copy=$RUN_DIR/cells/$(basename "$source" .v)_$vt.v
      sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$source" > "$copy"
      cell_files+=("$copy")
    done
  done
  for source in "${cell_files[@]}"; do
    for module in $(sed -n 's/^[[:space:]]*module[[:space:]]\+\([A-Za-z_0-9]\+\).*/\1/p' "$source"); do
      replaced+="$module "
    done
  done
fi

# file list, package first
{
  echo "$RTL_DIR/kdt_pkg.sv"
  for source in "$RTL_DIR"/*.sv; do
    module=$(basename "$source" .sv)
    [ "$module" = kdt_pkg ] && continue
    [[ "$replaced" == *" $module "* ]] && continue
    echo "$source"
  done
  for source in tb/models/*.sv; do
    [[ "$replaced" == *" $(basename "$source" .sv) "* ]] && continue
    echo "$source"
  done
  for source in "$@" "${cell_files[@]}"; do
    echo "$source"
  done
  echo "$BENCH"
} > "$FILE_LIST"

# run
command=("$SIM_TOOL" sim -f "$FILE_LIST" --top reset_x_tb --seed "$SEED"
         --threads "$THREADS" --build-threads "$THREADS" --timescale 1ns/1ps
         --cache "$RUN_DIR/cache")
[ $# -gt 0 ] && command+=(-nospecify)

echo "reset_x_check: $("$SIM_TOOL" --version 2>&1 | head -1)"
echo "reset_x_check: $(grep -c . "$FILE_LIST") files in $FILE_LIST"
echo "reset_x_check: netlists: ${*:-none, RTL from $RTL_DIR}"
echo "reset_x_check: running: ${command[*]}"
timeout "$TIME_LIMIT" "${command[@]}" > "$LOG" 2>&1
status=$?
grep '^reset_x_tb' "$LOG"

# result
if [ $status -eq 0 ] && grep -q '^reset_x_tb PASS' "$LOG" && ! grep -q '^reset_x_tb FAIL' "$LOG"; then
  echo "reset_x_check: PASS (log $LOG)"
  exit 0
fi
if grep -q '^reset_x_tb FAIL' "$LOG"; then
  echo "reset_x_check: FAIL, exit status $status (log $LOG)"
else
  tail -20 "$LOG"
  echo "reset_x_check: FAIL, no result line, exit status $status (log $LOG)"
fi
exit 1
