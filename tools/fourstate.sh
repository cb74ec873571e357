#!/bin/bash
# Four-state reset simulation

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${BUILD:-$root/build/checks/fourstate}")
design=${DESIGN_JSON:-$root/design.json}
seed=${SEED:-1}
cd "$root"

# List the design, the memory models, the clock gate cell and the testbench
mkdir -p "$build"
list=$build/files.f
python3 - "$design" > "$list" <<'PYTHON' || { echo "fourstate: cannot read the file list of $design"; exit 2; }
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name)
PYTHON
ls rtl/sram/*.sv >> "$list"
echo tests/models/ICGx1_ASAP7_75t_R.v >> "$list"
echo "${TESTBENCH:-tests/fourstate/fourstate_tb.sv}" >> "$list"
while read -r name; do
  [ -f "$name" ] || { echo "fourstate: missing $name"; exit 2; }
done < "$list"
echo "fourstate: $(wc -l < "$list") files from $design"

# Compile and run in four states, from X
log=$build/seed_$seed.log
echo "fourstate: simulating with seed $seed, log $log"
poppy sim -f "$list" --top fourstate_tb --timescale 1ns/1ps --seed "$seed" \
  --threads 4 --build-threads 4 --cache "$build/cache" > "$log" 2>&1
status=$?
grep -E '^cycle|^checked|FOURSTATE|rror' "$log" | head -n 60

# Pass only on a clean exit with the pass line
if [ $status -ne 0 ] || ! grep -q '^FOURSTATE PASS' "$log"; then
  echo "fourstate: FAIL (exit $status), see $log"
  exit 1
fi
echo "fourstate: PASS"
