#!/usr/bin/env bash
# Floorplan check on bad inputs

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/floorplan
placed=${1:?usage: run.sh PLACED.odb}
work=$root/build/flow/tests/floorplan
platform_config=$root/build/flow/platform/asap7/config.mk
mkdir -p "$work"

check() {
  taskset -c 0-7 openroad -python -no_splash -exit "$root/scripts/check_floorplan.py" \
    --platform-config "$platform_config" "$@"
}

expect_failure() {
  local name=$1 message=$2
  shift 2
  echo "run.sh: $name, expecting '$message'"
  check "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -ne 1 ]; then
    echo "run.sh: $name exited with $status, not 1"
    return 1
  fi
  if ! grep -q "FAIL $message" "$work/$name.log"; then
    echo "run.sh: $name failed without '$message'"
    return 1
  fi
  echo "run.sh: $name failed as expected"
}

status=0

echo "run.sh: turning one macro R180"
PLACED_ODB=$placed BAD_ODB=$work/macro_r180.odb taskset -c 0-7 openroad -no_init -no_splash -exit \
  "$cases/macro_r180.tcl" > "$work/macro_r180_make.log" 2>&1 || { echo "run.sh: could not write the bad copy"; exit 1; }
expect_failure macro_r180 "macro orientation" --odb "$work/macro_r180.odb" --config "$root/flow/config.mk" || status=1

expect_failure wrong_top_layer "top signal layer" --odb "$placed" --config "$cases/wrong_top_layer.mk" || status=1

if [ $status -ne 0 ]; then
  echo "run.sh: FAIL"
  exit 1
fi
echo "run.sh: both bad inputs caught"
