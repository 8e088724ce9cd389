#!/usr/bin/env bash
# Scan shift check on broken netlists
set -u
cd "$(dirname "$0")/../.."

netlist=${1:?usage: bad_inputs.sh NETLIST}
cpus=${SCAN_CPUS:-8-10}
cases=tests/cases/scan
work=build/scan/cases
mkdir -p "$work"
if [ ! -f "$netlist" ]; then
  echo "bad_inputs: $netlist is missing"
  echo "BAD INPUTS FAIL"
  exit 1
fi

# Break a copy of the netlist and run the check on it
# The case passes only if the check fails, 15 chains still pass and the
# log holds the expected line.
run_case() {
  local name=$1 expected=$2
  local log=$work/$name.log
  echo "bad_inputs: $name, expecting '$expected'"
  sed -f "$cases/$name.sed" "$netlist" > "$work/$name.v"
  local changed
  changed=$(diff "$netlist" "$work/$name.v" | grep -c '^<')
  if [ "$changed" -ne 1 ]; then
    echo "bad_inputs: $name changed $changed lines of $netlist, not 1"
    return 1
  fi
  python3 tests/scan/scan_shift.py "$work/$name.v" --build "$work/$name" --cpus "$cpus" > "$log" 2>&1
  local status=$?
  grep -E "FAIL|^scan_shift: chain " "$log" | sed "s/^/bad_inputs: $name: /"
  if [ $status -ne 1 ] || ! grep -q "^SCAN SHIFT FAIL" "$log"; then
    echo "bad_inputs: $name exited with $status, not 1"
    return 1
  fi
  if ! grep -qF "$expected" "$log"; then
    echo "bad_inputs: $name failed without '$expected'"
    return 1
  fi
  local passed
  passed=$(grep -c '^scan_shift: chain .* pass, ' "$log")
  if [ "$passed" -ne 15 ]; then
    echo "bad_inputs: $name left $passed chains passing, not 15"
    return 1
  fi
  echo "bad_inputs: $name failed as expected"
}

status=0
run_case broken_link "chain 5 starts at port scan_in[6], not scan_in[5]" || status=1
run_case scan_enable_low "bits wrong, first at cycle" || status=1

if [ $status -ne 0 ]; then
  echo "BAD INPUTS FAIL"
  exit 1
fi
echo "BAD INPUTS PASS"
