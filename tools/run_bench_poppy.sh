#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_bench_poppy.sh : testbench runs in Poppy
# ---------------------------------------------------------------------------
#
# Usage: tools/run_bench_poppy.sh [RUN ...]   (default: every run)
# BUILD_DIR sets the build folder, build/bench/poppy by default.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/bench/poppy}
cells=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload shift_power mbist reestimate packets mbist_during_pass
        reset_clk_mode_switch reset_tap extremes gaps config mbist_reset)
fi

rm -rf "$build"
mkdir -p "$build"
cd "$root"

cell_models=()
for model in "$cells"/*.v; do
  cell_models+=(-v "$model")
done

# Four-state runs; the cache keeps the compiled design between runs
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  log="$build/$run.log"
  start=$(date +%s.%N)
  status=0
  poppy sim -f tb/castres_tb.f "${cell_models[@]}" --top castres_tb --timescale 1ns/1ps \
    --threads 4 --cache "$build/cache" +test="$run" +period_ns=1.0 > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1 || true)
  if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
    verdict="BENCH FAIL"
    failed=1
  fi
  printf '%-20s %-11s %6.2f s\n' "$run" "$verdict" "$seconds"
done
printf '%-20s %-11s %6.2f s\n' "total" "" "$(echo "$(date +%s.%N) - $total_start" | bc)"

exit $failed
