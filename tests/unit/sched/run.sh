#!/usr/bin/env bash
# Symbol scheduler unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="${BUILD_DIR:-$root/build/unit_sched}"
tests="${TESTS:-feed silence gap wrap reclaim reuse busy}"
rtl_dir="${RTL_DIR:-$root/rtl}"
passed=0
failed=0

sources=(
  "$rtl_dir/symbol_scheduler.sv"
  "$rtl_dir/history_spans.sv"
  "$rtl_dir/window_feed.sv"
  "$rtl_dir/history_bank.sv"
  "$rtl_dir/sram_2048x39.sv"
  "$rtl_dir/sram/fakeram7_2048x39.sv"
  "$root/tests/unit/sched/transform_stand_in.sv"
  "$root/tests/unit/sched/symbol_scheduler_tb.sv"
)

for terms in ${TERMS_LIST:-3 2}; do
  # Build one simulator per term count
  out="$build/terms$terms"
  mkdir -p "$out"
  echo "build TERMS=$terms"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
      --x-assign unique --x-initial unique \
      --top-module symbol_scheduler_tb -GTERMS="$terms" \
      --Mdir "$out/obj" -o symbol_scheduler_tb "${sources[@]}" > "$out/build.log" 2>&1; then
    echo "FAIL build TERMS=$terms (see $out/build.log)"
    failed=$((failed + 1))
    continue
  fi

  # Run each test
  for test in $tests; do
    log="$out/$test.log"
    "$out/obj/symbol_scheduler_tb" +test="$test" +verilator+rand+reset+2 +verilator+seed+7 > "$log" 2>&1
    if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
      echo "PASS TERMS=$terms $test ($(grep -c . "$log") lines, $(grep ' checks, ' "$log"))"
      passed=$((passed + 1))
    else
      echo "FAIL TERMS=$terms $test"
      grep -m 5 "FAIL" "$log"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
