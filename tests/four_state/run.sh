#!/usr/bin/env bash
# Four-state reset simulation
set -euo pipefail
cd "$(dirname "$0")/../.."

# The file list defaults to the RTL's own; another list checks a patched copy
files="${1:-rtl/READY}"
build="${FOUR_STATE_BUILD:-build/tb/four_state}"
stdcell="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
mkdir -p "$build"

# Check the inputs
for needed in "$files" "$stdcell"; do
  test -f "$needed" || { echo "four_state: $needed is missing"; echo "FOUR STATE FAIL"; exit 1; }
done
command -v iverilog > /dev/null || { echo "four_state: iverilog not found"; echo "FOUR STATE FAIL"; exit 1; }

# Compile with the macro models and the kit's clock-gate cell
echo "four_state: compiling $(wc -l < "$files") RTL files from $files"
if ! iverilog -g2012 -o "$build/sim.vvp" -s four_state_tb tests/four_state/four_state_tb.sv \
    $(cat "$files") sim/macros/*.sv "$stdcell" > "$build/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$build/compile.log" | tail -20
  echo "FOUR STATE FAIL"
  exit 1
fi

# Simulate and read the verdict from the last line
echo "four_state: simulating"
timeout 600 vvp -n "$build/sim.vvp" > "$build/sim.log" 2>&1 || true
grep "^four_state" "$build/sim.log" || true
last=$(grep "^FOUR STATE" "$build/sim.log" | tail -1)
if [ "$last" != "FOUR STATE PASS" ]; then
  grep -v "^four_state" "$build/sim.log" | tail -3
  echo "FOUR STATE FAIL"
  exit 1
fi
echo "FOUR STATE PASS"
