#!/bin/bash
# Run testbench cases

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${BUILD:-$root/build/bench}")
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(workload core_reset axi_reset r1_lanes r3_silence r4_skip r5_sifs tag_reuse drop_busy long_wrap offset_phase term_off lms_hold history_overwrite history_rate)
fi

# Collect the design files
if [ -z "${RTL:-}" ]; then
  RTL=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 2
  RTL="$RTL $(cd "$root" && ls rtl/sram/*.sv tests/models/*.v 2>/dev/null | tr '\n' ' ')"
fi

# Build once, with the design's immediate assertions enabled
mkdir -p "$build"
echo "building in $build"
start=$(date +%s)
(cd "$root" && verilator --binary --timing --assert -j "${JOBS:-4}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module reggiano_tb -Irtl --Mdir "$build/obj_dir" -o reggiano_tb \
  $RTL tests/bench/reggiano_tb.sv) > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 2
fi
echo "built in $(( $(date +%s) - start )) s"

# Run every case, or every list of cases in one run
failures=0
for name in "${cases[@]}"; do
  log="$build/$name.log"
  start=$(date +%s.%N)
  (cd "$root" && "$build/obj_dir/reggiano_tb" +case="$name" ${PLUSARGS:-}) > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  if [ "$verdict" != "BENCH PASS" ] || [ $status -ne 0 ]; then
    failures=$((failures + 1))
    reason=$(grep -m 1 -E '^FAIL|%Error' "$log")
    printf '%-14s %-10s %7.1f s  %s\n' "$name" "${verdict:-NO VERDICT}" "$seconds" "$reason"
  else
    printf '%-14s %-10s %7.1f s\n' "$name" "$verdict" "$seconds"
  fi

  # Show the verdict of each case of a list
  if [[ $name == *,* ]]; then
    grep -E '^case [^ ]+: (PASS|FAIL)$' "$log" | sed 's/^/  /'
  fi
done

echo "$failures of ${#cases[@]} runs failed"
[ $failures -eq 0 ]
