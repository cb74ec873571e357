#!/usr/bin/env bash
# History write guard unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="${BUILD_DIR:-$root/build/unit_history}"
rtl_dir="${RTL_DIR:-$root/rtl}"
seeds="${SEEDS:-1 2 3 4 5}"
transforms="${TRANSFORMS:-120}"
passed=0
failed=0

sources=(
  "$rtl_dir/history_guard.sv"
  "$rtl_dir/history_spans.sv"
  "$rtl_dir/history_bank.sv"
  "$rtl_dir/sram_2048x39.sv"
  "$rtl_dir/sram/fakeram7_2048x39.sv"
  "$rtl_dir/window_feed.sv"
  "$rtl_dir/spectrum_bank.sv"
  "$rtl_dir/sram_256x256.sv"
  "$rtl_dir/sram/fakeram7_256x256.sv"
  "$root/tests/unit/history/transform_timing.sv"
  "$root/tests/unit/history/history_guard_tb.sv"
)

# Build one simulator, with extra options such as a define
build_bench() {
  local out=$1
  local terms=$2
  shift 2
  mkdir -p "$out"
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
    --x-assign unique --x-initial unique \
    --top-module history_guard_tb -GTERMS="$terms" "$@" \
    --Mdir "$out/obj" -o history_guard_tb "${sources[@]}" > "$out/build.log" 2>&1
}

# Run a fault build, whose summary must show the given failure
expect_failure() {
  local name=$1
  local terms=$2
  local pattern=$3
  local shown=$4
  local define=$5
  shift 5
  local out="$build/terms${terms}_$name"
  echo "build TERMS=$terms with the $name fault"
  if ! build_bench "$out" "$terms" +define+"$define"; then
    echo "FAIL build TERMS=$terms $name (see $out/build.log)"
    failed=$((failed + 1))
    return
  fi
  local log="$out/seed1.log"
  "$out/obj/history_guard_tb" "$@" +verilator+seed+1 +verilator+rand+reset+2 > "$log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -q "^BENCH FAIL" "$log" && grep -Eq "$pattern" "$log"; then
    echo "PASS TERMS=$terms $name fault: expected failure seen (exit $status)"
    grep -m 1 -E "$shown" "$log"
    grep ' checks, ' "$log"
    passed=$((passed + 1))
  else
    echo "FAIL TERMS=$terms $name fault: the bench did not fail as expected (exit $status, see $log)"
    failed=$((failed + 1))
  fi
}

for terms in ${TERMS_LIST:-3 2}; do
  out="$build/terms$terms"
  echo "build TERMS=$terms"
  if ! build_bench "$out" "$terms"; then
    echo "FAIL build TERMS=$terms (see $out/build.log)"
    failed=$((failed + 1))
    continue
  fi

  # Run each seed
  longest=0
  most_held=0
  for seed in $seeds; do
    log="$out/seed$seed.log"
    echo "run TERMS=$terms seed $seed"
    "$out/obj/history_guard_tb" +transforms="$transforms" +verilator+seed+"$seed" \
      +verilator+rand+reset+2 > "$log" 2>&1
    status=$?
    if [ "$status" -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
      echo "PASS TERMS=$terms seed $seed ($(grep ' checks, ' "$log"))"
      passed=$((passed + 1))
    else
      echo "FAIL TERMS=$terms seed $seed (exit $status, see $log)"
      grep -m 5 -E "FAIL|Error|Assertion" "$log"
      failed=$((failed + 1))
    fi
    grep "stimulus: " "$log" | sed 's/^/  /'
    seed_longest=$(sed -n 's/^longest transform \([0-9]*\) cycles.*/\1/p' "$log")
    if [ -n "$seed_longest" ] && [ "$seed_longest" -gt "$longest" ]; then
      longest=$seed_longest
    fi
    seed_held=$(sed -n 's/.*at most \([0-9]*\) held at once$/\1/p' "$log")
    if [ -n "$seed_held" ] && [ "$seed_held" -gt "$most_held" ]; then
      most_held=$seed_held
    fi
  done
  echo "TERMS=$terms over seeds $seeds: longest transform $longest cycles, at most $most_held writes held at once"

  # Bypass the guard, which must make the feed check fail
  expect_failure bypass "$terms" "transform samples \\([1-9][0-9]* wrong" "feed mismatch|before term 0" HISTORY_GUARD_BYPASS +transforms=2

  # Let a newer write overtake an older one, which must make the order check fail
  expect_failure order "$terms" " [1-9][0-9]* order failures" "write missing|out of order" HISTORY_ORDER_FAULT \
    +transforms=3 +kind=rewrite
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
