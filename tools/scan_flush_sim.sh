#!/usr/bin/env bash
# Runs the scan flush bench in poppy: tools/scan_flush_sim.sh FILE_LIST BENCH RUN_DIR
set -uo pipefail

FILE_LIST=$1
BENCH=$2
RUN_DIR=$3
SIM_TOOL=${SIM_TOOL:-poppy}
THREADS=${THREADS:-2}

command -v "$SIM_TOOL" > /dev/null || { echo "scan_flush_sim: $SIM_TOOL not found"; exit 2; }
echo "scan_flush_sim: $("$SIM_TOOL" --version 2>&1 | head -1)"

# The kit's cell models carry specify blocks with zero delays, which we leave out.
exec "$SIM_TOOL" sim -f "$FILE_LIST" --top "$BENCH" --seed 1 \
  --threads "$THREADS" --build-threads "$THREADS" --timescale 1ns/1ps \
  --cache "$RUN_DIR/cache" -nospecify
