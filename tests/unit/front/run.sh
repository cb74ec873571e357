#!/bin/sh
# Front end unit tests

set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_front"
units="transmit_input offset_oscillator cordic_engine term_expander split_multiplier
       shift_saturate halfband_decimator spt_tap spt_product carry_save_adder"
failures=0
export PYTHONDONTWRITEBYTECODE=1
mkdir -p "$build"

sources() {
  for unit in $units; do
    printf '%s/%s.sv ' "$1" "$unit"
  done
}

# Build the bench for one term count from one copy of the RTL
build_bench() {
  verilator --binary --timing -j 4 -Wno-fatal --top-module front_end_tb -GTERMS="$2" \
    "$root/tests/unit/front/front_end_tb.sv" $(sources "$1") \
    --Mdir "$3" -o front_end_tb > "$3.log" 2>&1 || { cat "$3.log"; exit 1; }
}

# Lint every unit with all warnings, the expander with both term counts
lint() {
  echo "lint $*"
  verilator --lint-only -Wall --top-module "$@" $(sources "$root/rtl") \
    > "$build/lint.log" 2>&1 || { cat "$build/lint.log"; exit 1; }
}

lint transmit_input
lint offset_oscillator
lint term_expander -GTERMS=3
lint term_expander -GTERMS=2
lint halfband_decimator

# Run every case with three and with two terms
for terms in 3 2; do
  echo "cases with $terms terms"
  python3 "$root/tests/unit/front/front_golden.py" "$build/cases$terms" --terms "$terms"
  build_bench "$root/rtl" "$terms" "$build/bench$terms"
  for case in random gaps wrap silence; do
    log="$build/$case$terms.log"
    "$build/bench$terms/front_end_tb" +case="$build/cases$terms/$case" > "$log" 2>&1 || true
    grep -E '^(PASS|FAIL)' "$log" | head -5
    grep -q "^PASS" "$log" || failures=$((failures + 1))
  done
done

# Check that the bench rejects a copy whose fifth CORDIC angle is the sixth
echo "broken copy"
rm -rf "$build/broken"
mkdir -p "$build/broken"
cp $(sources "$root/rtl") "$build/broken/"
sed -i 's/32.d21354465/32'"'"'d10679838/' "$build/broken/cordic_engine.sv"
if cmp -s "$root/rtl/cordic_engine.sv" "$build/broken/cordic_engine.sv"; then
  echo "FAIL the broken copy is unchanged"
  failures=$((failures + 1))
fi
build_bench "$build/broken" 3 "$build/bench_broken"
"$build/bench_broken/front_end_tb" +case="$build/cases3/random" > "$build/broken.log" 2>&1 || true
if grep -q "^PASS" "$build/broken.log"; then
  echo "FAIL the bench passed the broken copy"
  failures=$((failures + 1))
else
  echo "broken copy rejected with $(grep -c '^FAIL' "$build/broken.log") failure lines"
fi

if [ "$failures" -eq 0 ]; then
  echo "front end unit tests PASS"
else
  echo "front end unit tests FAIL: $failures"
  exit 1
fi
