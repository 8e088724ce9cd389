#!/usr/bin/env bash
# Four-state reset simulation
set -euo pipefail
cd "$(dirname "$0")/../.."

# The file list defaults to the RTL's own; another list checks a patched copy
files="${1:-rtl/READY}"
build="${FOUR_STATE_BUILD:-build/tb/four_state}"
stdcell="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
mkdir -p "$build"
rm -f "$build/reset_registers.svh" "$build/sim.vvp"

fail() {
  echo "four_state: $1"
  echo "FOUR STATE FAIL"
  exit 1
}

# Check the inputs
for needed in "$files" "$stdcell"; do
  test -f "$needed" || fail "$needed is missing"
done
for tool in iverilog vvp yosys python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# List the registers that keep a reset
echo "four_state: listing reset registers of $files with yosys"
python3 tests/four_state/reset_registers.py "$files" --stdcell "$stdcell" --macros sim/macros/*.sv \
  --build "$build/registers" --out "$build/reset_registers.svh" || fail "no register list"

# Compile with the macro models and the kit's clock-gate cell
echo "four_state: compiling $(wc -l < "$files") RTL files from $files"
if ! iverilog -g2012 -I "$build" -o "$build/sim.vvp" -s four_state_tb tests/four_state/four_state_tb.sv \
    $(cat "$files") sim/macros/*.sv "$stdcell" > "$build/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$build/compile.log" | tail -20
  fail "compile failed"
fi

# Simulate and read the verdict from the last line
echo "four_state: simulating"
status=0
start=$(date +%s)
timeout 100 vvp -n "$build/sim.vvp" > "$build/sim.log" 2>&1 || status=$?
grep "^four_state" "$build/sim.log" || true
echo "four_state: simulation took $(( $(date +%s) - start )) s"
if [ "$status" = 124 ]; then
  fail "simulation timed out after 100 s"
fi
last=$(grep "^FOUR STATE" "$build/sim.log" | tail -1 || true)
if [ "$last" != "FOUR STATE PASS" ]; then
  grep -v "^four_state" "$build/sim.log" | tail -3
  echo "FOUR STATE FAIL"
  exit 1
fi
echo "FOUR STATE PASS"
