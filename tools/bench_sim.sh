#!/usr/bin/env bash
# Bench runs in poppy: tools/bench_sim.sh reset-random SEED... | rebuild-banks | drift-long | bench-run | room-rule
set -uo pipefail

cd "$(dirname "$0")/.."

stop() {
  echo "bench_sim: $*" >&2
  exit 2
}

SIM_TOOL=${SIM_TOOL:-poppy}
RTL_DIR=${RTL_DIR:-rtl}
SIM_DIR=${SIM_DIR:-build/bench_sim}
THREADS=${THREADS:-4}
TIME_LIMIT=${TIME_LIMIT:-600}
RESET_RUN=${RESET_RUN:-+test=reset +seed=10}
BANKS_RUN=${BANKS_RUN:-+test=rebuild +seed=2}
DRIFT_RUN=${DRIFT_RUN:-+test=drift +seed=6 +drift_live=600 +drift_inserts=15200}
ROOM_RUN=${ROOM_RUN:-+test=limits +seed=8}
BENCH=tb/kdt_tb.sv
COVER=tests/rebuild_bank_cover.sv
PROBE=tests/job_probe.sv
ROOM_PROBE=tests/room_probe.sv

[ $# -ge 1 ] || stop "usage: bench_sim.sh reset-random SEED... | rebuild-banks | drift-long | bench-run | room-rule"
mode=$1
shift
command -v "$SIM_TOOL" > /dev/null || stop "$SIM_TOOL not found"
[ -f "$BENCH" ] || stop "$BENCH missing"
[ -f "$RTL_DIR/kdt_pkg.sv" ] || stop "$RTL_DIR/kdt_pkg.sv missing"
compgen -G "tb/models/*.sv" > /dev/null || stop "no macro models in tb/models"

case "$mode" in
  reset-random)
    [ $# -ge 1 ] || stop "reset-random needs at least one seed"
    RUN_DIR=$SIM_DIR/reset_random
    ;;
  rebuild-banks)
    [ -f "$COVER" ] || stop "$COVER missing"
    RUN_DIR=$SIM_DIR/rebuild_banks
    ;;
  drift-long)
    [ -f "$PROBE" ] || stop "$PROBE missing"
    RUN_DIR=$SIM_DIR/drift_long
    ;;
  bench-run)
    [ -n "${BENCH_RUN:-}" ] || stop "bench-run needs BENCH_RUN, the run's plusargs"
    RUN_DIR=$SIM_DIR/${BENCH_RUN_NAME:-bench_run}
    ;;
  room-rule)
    [ -f "$ROOM_PROBE" ] || stop "$ROOM_PROBE missing"
    RUN_DIR=$SIM_DIR/${ROOM_RUN_NAME:-room_rule}
    ;;
  *)
    stop "unknown mode $mode"
    ;;
esac
rm -rf "$RUN_DIR"
mkdir -p "$RUN_DIR"

# file list, package first
FILE_LIST=$RUN_DIR/files.f
{
  echo "$RTL_DIR/kdt_pkg.sv"
  for source in "$RTL_DIR"/*.sv; do
    [ "$(basename "$source")" = kdt_pkg.sv ] || echo "$source"
  done
  ls tb/models/*.sv
  echo "$BENCH"
  [ "$mode" = rebuild-banks ] && echo "$COVER"
  [ "$mode" = drift-long ] && echo "$PROBE"
  [ "$mode" = room-rule ] && echo "$ROOM_PROBE"
} > "$FILE_LIST"

base=("$SIM_TOOL" sim -f "$FILE_LIST" --top kdt_tb --threads "$THREADS" --build-threads "$THREADS"
      --timescale 1ns/1ps --cache "$RUN_DIR/cache")
echo "bench_sim: $("$SIM_TOOL" --version 2>&1 | head -1)"
echo "bench_sim: RTL from $RTL_DIR, $(grep -c . "$FILE_LIST") files"

# A run passes when the simulator exits 0 and the bench's last word is BENCH PASS.
bench_passed() {
  local status=$1 log=$2
  [ "$status" -eq 0 ] && ! grep -q 'BENCH FAIL' "$log" && [ "$(grep '^BENCH ' "$log" | tail -1)" = "BENCH PASS" ]
}

# One run of the bench at seed 1 with the plusargs given, logged to $RUN_DIR/sim.log; sets log
# and status.
run_once() {
  log=$RUN_DIR/sim.log
  command=("${base[@]}" --seed 1 "$@" +period_ns=1.25)
  echo "bench_sim: running: ${command[*]}"
  timeout "$TIME_LIMIT" "${command[@]}" > "$log" 2>&1
  status=$?
}

# The verdict of one run, which ends the script: PASS only when the mode's own check held
# ($1 = 1) and the bench passed.
judge() {
  local own=$1 what=$2
  if [ "$own" = 1 ] && bench_passed "$status" "$log"; then
    echo "bench_sim: PASS, $what (log $log)"
    exit 0
  fi
  grep -m 3 'BENCH FAIL' "$log"
  echo "bench_sim: FAIL, $what, exit status $status (log $log)"
  exit 1
}

case "$mode" in
  reset-random)
    # Every register and memory word of kdt_top starts from a random value drawn with the
    # seed, and the reset run must then pass from each start.
    failed=0
    for seed in "$@"; do
      log=$RUN_DIR/start_$seed.log
      command=("${base[@]}" --seed "$seed" "--two-state=random:$seed" --two-state-module kdt_top
               $RESET_RUN +period_ns=1.25)
      echo "bench_sim: running: ${command[*]}"
      timeout "$TIME_LIMIT" "${command[@]}" > "$log" 2>&1
      status=$?
      if bench_passed "$status" "$log"; then
        echo "bench_sim: start $seed PASS"
      else
        failed=$((failed + 1))
        grep -m 3 -E 'BENCH FAIL|Error|error' "$log"
        echo "bench_sim: start $seed FAIL, exit status $status (log $log)"
      fi
    done
    echo "bench_sim: $(($# - failed)) passed, $failed failed"
    [ "$failed" -eq 0 ] || exit 1
    ;;
  rebuild-banks)
    # The bound cover module reports each SRAM of both buffers, eight lines in all.
    run_once $BANKS_RUN
    grep '^BANK ' "$log"
    covered=$(grep -c '^BANK COVERED' "$log")
    own=0
    [ "$covered" -eq 8 ] && ! grep -q '^BANK MISSED' "$log" && own=1
    judge "$own" "$covered of 8 SRAMs written and read"
    ;;
  drift-long)
    # The drift run at full length: about 600 live points a tile over five turnovers.
    run_once $DRIFT_RUN
    grep -E '^note drift|^drift:' "$log"
    # the job probe's lines, summed; a log without them fails the check
    own=1
    python3 scripts/job_profile.py "$log" || own=0
    judge "$own" "drift run at full length"
    ;;
  bench-run)
    # one run of the bench with the plusargs of BENCH_RUN
    run_once $BENCH_RUN
    grep -E '^note (job sequence|tree model)' "$log"
    judge 1 "$BENCH_RUN"
    ;;
  room-rule)
    # The room probe judges every job of an insert held for depth and ends with one ROOM PASS
    # or ROOM FAIL line; a run without it fails.
    run_once $ROOM_RUN
    grep -E '^ROOM ' "$log"
    verdict=$(grep -E '^ROOM (PASS|FAIL)' "$log" | tail -1)
    own=0
    [ "${verdict%%:*}" = "ROOM PASS" ] && own=1
    judge "$own" "room rule over $ROOM_RUN"
    ;;
esac
