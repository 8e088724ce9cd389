#!/usr/bin/env bash
# SLOTS = 48 bench runs
set -euo pipefail
cd "$(dirname "$0")/../.."

build="${TB_BUILD:-build/tb}/slots48"
runs="${TB_SLOTS48_RUNS:-workload multicast swap remove status ahb reset_core reset_fab reset_both reset_cross frame idle}"
mkdir -p "$build"

# Build the bench with the design at SLOTS = 48
ready="${SLOTS48_READY:-rtl/READY}"
bench="${SLOTS48_BENCH:-tb/aucilla_tst_tb.sv}"
test -f "$ready" || { echo "slots48: $ready is missing"; exit 1; }
echo "slots48: building in $build"
taskset -c "${TB_CPUS:-0,1}" verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  +define+TB_SLOTS48 --top-module aucilla_tst_tb -Mdir "$build/obj_dir" -o bench \
  "$bench" $(cat "$ready") sim/macros/*.sv \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; echo "slots48: build failed"; exit 1; }

# Run against the model's SLOTS = 48 vectors
failed=0
for run in $runs; do
  plusargs="+test=$run"
  if [ "$run" = reset_both ]; then
    plusargs="$plusargs +verilator+rand+reset+2 +verilator+seed+7"
  fi
  log="$build/$run.log"
  start=$(date +%s%N)
  timeout 120 taskset -c "${TB_CPUS:-0,1}" "$build/obj_dir/bench" $plusargs +verilator+quiet +period_ns=0.909 \
    > "$log" 2>&1 || true
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  seconds=$(printf '%d.%03d' $((milliseconds / 1000)) $((milliseconds % 1000)))
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf 'slots48: %-12s pass %s s\n' "$run" "$seconds"
  else
    printf 'slots48: %-12s FAIL %s s: %s\n' "$run" "$seconds" "$last"
    failed=1
  fi
done
exit $failed
