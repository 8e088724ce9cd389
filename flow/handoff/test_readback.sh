#!/usr/bin/env bash
# Hand-off read-back on broken views

set -u
views=${1:?usage: test_readback.sh VIEWS BROKEN READBACK}
broken=${2:?usage: test_readback.sh VIEWS BROKEN READBACK}
readback=${3:?usage: test_readback.sh VIEWS BROKEN READBACK}

corners="slow typical fast"
files="aucilla_tst.lef aucilla_tst.v aucilla_tst.spef"
for corner in $corners; do
  files="$files aucilla_tst_$corner.lib clock_arrival_$corner.tsv func_$corner.sdc scan_shift_$corner.sdc"
done
for file in $files; do
  if [ ! -f "$views/$file" ]; then
    echo "test_readback: FAIL $views/$file is missing, so the broken copy can't be made"
    exit 1
  fi
done
rm -rf "$broken"
mkdir -p "$broken"

# Copy the views, linking the parasitics
for file in $files; do
  if [ "$file" = aucilla_tst.spef ]; then
    ln -s "$(cd "$views" && pwd)/$file" "$broken/$file"
  else
    cp "$views/$file" "$broken/"
  fi
done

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

# Give egr_sof a combinational arc from ing_sof in the fast model
echo "test_readback: adding a combinational arc from ing_sof to egr_sof in the fast model"
awk '
  /pin\("egr_sof"\)/ { inside = 1 }
  inside && !copying && /timing\(\) \{/ { copying = 1; depth = 0; arc = "" }
  copying {
    line = $0
    sub(/related_pin : "[^"]*"/, "related_pin : \"ing_sof\"", line)
    sub(/timing_type : [a-z_]+/, "timing_type : combinational", line)
    arc = arc line "\n"
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (depth == 0) { print; printf "%s", arc; copying = 0; inside = 0; added++; next }
  }
  { print }
  END { if (!added) exit 1 }
' "$views/aucilla_tst_fast.lib" > "$broken/aucilla_tst_fast.lib" || { echo "test_readback: FAIL egr_sof arc not found"; exit 1; }

# Make the slow scan shift SDC source the sign-off procedures
echo "test_readback: sourcing /opt/signoff/sdc.tcl in scan_shift_slow.sdc"
sed -i '1a source /opt/signoff/sdc.tcl' "$broken/scan_shift_slow.sdc"

# Take the budget of fab_rst_n out of the typical functional SDC
echo "test_readback: removing the input delays of fab_rst_n from func_typical.sdc"
before=$(wc -l < "$broken/func_typical.sdc")
sed -i '/^set_input_delay .*\[get_ports fab_rst_n\]$/d' "$broken/func_typical.sdc"
if [ $((before - $(wc -l < "$broken/func_typical.sdc"))) -ne 2 ]; then
  echo "test_readback: FAIL the two input delays of fab_rst_n were not found in func_typical.sdc"
  exit 1
fi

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
for expected in "FAIL lef side: ing_data\[0\] on east" "FAIL slow budget: ing_swap setup_rising" \
  "FAIL fast arc: ing_sof to egr_sof is combinational" \
  "FAIL scan_shift_slow.sdc: line 2 reads a file (source)" \
  "FAIL func_typical.sdc: fab_rst_n has no -max input delay" \
  "FAIL func_typical.sdc: fab_rst_n has no -min input delay"; do
  if ! grep -q "$expected" "$broken/readback.log"; then
    echo "test_readback: FAIL no line '$expected' in $broken/readback.log"
    failed=1
  fi
done
if [ $failed -ne 0 ]; then
  exit 1
fi
echo "test_readback: the read-back failed on every fault as expected (exit $status)"
