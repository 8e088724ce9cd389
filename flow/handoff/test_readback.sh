#!/usr/bin/env bash
# Hand-off read-back on broken views

set -u
views=${1:?usage: test_readback.sh VIEWS BROKEN READBACK}
broken=${2:?usage: test_readback.sh VIEWS BROKEN READBACK}
readback=${3:?usage: test_readback.sh VIEWS BROKEN READBACK}

for file in aucilla_tst.lef aucilla_tst.v aucilla_tst_slow.lib aucilla_tst_fast.lib clock_arrival_slow.tsv; do
  if [ ! -f "$views/$file" ]; then
    echo "test_readback: FAIL $views/$file is missing, so the broken copy can't be made"
    exit 1
  fi
done
rm -rf "$broken"
mkdir -p "$broken"

# Copy the views that stay intact
cp "$views/aucilla_tst.v" "$views/aucilla_tst_fast.lib" "$views/clock_arrival_slow.tsv" "$broken/"

# Move ing_data[0] to the east edge
echo "test_readback: moving ing_data[0] to the east edge of the abstract"
awk '
  /^ *SIZE / { width = $2 }
  /^ *PIN ing_data\[0\]$/ { inside = 1 }
  /^ *END ing_data\[0\]$/ { inside = 0 }
  inside && $1 == "RECT" { span = $4 - $2; $2 = width - span; $4 = width; $0 = "        " $0; moved++ }
  { print }
  END { if (!moved) exit 1 }
' "$views/aucilla_tst.lef" > "$broken/aucilla_tst.lef" || { echo "test_readback: FAIL ing_data[0] not found"; exit 1; }

# Put the setup of ing_swap over its budget at the slow corner
echo "test_readback: raising the rise setup of ing_swap to 900 ps in the slow model"
awk '
  /pin\("ing_swap"\)/ { inside = 1 }
  inside && /timing_type : setup_rising/ { armed = 1 }
  armed && /values\(/ { sub(/values\("[^"]*"\)/, "values(\"900.00000\")"); armed = 0; inside = 0; raised++ }
  { print }
  END { if (!raised) exit 1 }
' "$views/aucilla_tst_slow.lib" > "$broken/aucilla_tst_slow.lib" || { echo "test_readback: FAIL ing_swap setup not found"; exit 1; }

# Read the broken copy back
echo "test_readback: reading back $broken"
$readback --views "$broken" > "$broken/readback.log" 2>&1
status=$?
grep "FAIL" "$broken/readback.log" | sed 's/^/test_readback:   /'

failed=0
if [ $status -eq 0 ]; then
  echo "test_readback: FAIL the read-back passed the broken views"
  failed=1
fi
for expected in "FAIL lef side: ing_data\[0\] on east" "FAIL slow budget: ing_swap setup_rising"; do
  if ! grep -q "$expected" "$broken/readback.log"; then
    echo "test_readback: FAIL no line '$expected' in $broken/readback.log"
    failed=1
  fi
done
if [ $failed -ne 0 ]; then
  exit 1
fi
echo "test_readback: the read-back failed on both faults as expected (exit $status)"
