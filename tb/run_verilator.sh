#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_verilator.sh : testbench runs in Verilator
# ---------------------------------------------------------------------------
#
# Usage: tb/run_verilator.sh [RUN ...]   (default: every run)
# BUILD_DIR sets the build folder, build/bench/verilator by default.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/bench/verilator}
cells=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell

# The twelve runs of design.json and designs/castres_engine.json; the run
# reset_clk_mode_switch holds the scenarios reset_clk and mode_switch in turn,
# and each of those two also runs alone by its own name.
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload shift_power mbist reestimate packets mbist_during_pass
        reset_clk_mode_switch reset_tap extremes gaps config mbist_reset)
fi

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

rm -rf "$build"
mkdir -p "$build"
cd "$root"

cell_models=()
for model in "$cells"/*.v; do
  cell_models+=(-v "$model")
done

verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
  --Mdir "$build/obj" --top-module castres_tb -o castres_tb \
  -f tb/castres_tb.f "${cell_models[@]}" > "$build/build.log" 2>&1 \
  || { echo "build failed, see $build/build.log"; exit 1; }

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  log="$build/$run.log"
  start=$(date +%s.%N)
  "$build/obj/castres_tb" +test="$run" +period_ns=1.0 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1 || true)
  if [ "$verdict" != "BENCH PASS" ] || grep -qE '^%Error|^\[.*\] %Error' "$log"; then
    verdict="BENCH FAIL"
    failed=1
  fi
  printf '%-20s %-11s %6.2f s\n' "$run" "$verdict" "$seconds"
done
printf '%-20s %-11s %6.2f s\n' "total" "" "$(echo "$(date +%s.%N) - $total_start" | bc)"

exit $failed
