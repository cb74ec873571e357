#!/usr/bin/env bash
# History write guard unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="${BUILD_DIR:-$root/build/unit_history}"
rtl_dir="${RTL_DIR:-$root/rtl}"
seeds="${SEEDS:-1 2 3 4 5}"
transforms="${TRANSFORMS:-30}"
passed=0
failed=0

sources=(
  "$rtl_dir/history_guard.sv"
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

for terms in ${TERMS_LIST:-3 2}; do
  out="$build/terms$terms"
  echo "build TERMS=$terms"
  if ! build_bench "$out" "$terms"; then
    echo "FAIL build TERMS=$terms (see $out/build.log)"
    failed=$((failed + 1))
    continue
  fi

  # Run each seed
  for seed in $seeds; do
    log="$out/seed$seed.log"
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
  done

  # Bypass the guard, which must make the feed check fail
  out="$build/terms${terms}_bypass"
  echo "build TERMS=$terms with the guard bypassed"
  if ! build_bench "$out" "$terms" +define+HISTORY_GUARD_BYPASS; then
    echo "FAIL build TERMS=$terms bypass (see $out/build.log)"
    failed=$((failed + 1))
    continue
  fi
  log="$out/seed1.log"
  "$out/obj/history_guard_tb" +transforms=2 +verilator+seed+1 +verilator+rand+reset+2 > "$log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -q "^BENCH FAIL" "$log" && grep -q "feed mismatch" "$log"; then
    echo "PASS TERMS=$terms bypass: expected failure seen (exit $status, $(grep ' checks, ' "$log"))"
    grep -m 1 "feed mismatch" "$log"
    passed=$((passed + 1))
  else
    echo "FAIL TERMS=$terms bypass: the feed check did not fail (exit $status, see $log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
