#!/usr/bin/env bash
# Bad-input run of a measurement script

set -u
name=$1
want=$2
message=$3
logs=$4
shift 4

echo "$name: expecting exit $want and '$message'"
"$@" > "$logs/$name.log" 2>&1
status=$?
sed "s/^/$name: | /" "$logs/$name.log" | grep -v "ORD-0039"
if [ $status -ne "$want" ]; then
  echo "$name: FAIL exited with $status, not $want"
  exit 1
fi
if ! grep -q -e "$message" "$logs/$name.log"; then
  echo "$name: FAIL no line matches '$message'"
  exit 1
fi
echo "$name: rejected as expected"
