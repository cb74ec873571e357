#!/usr/bin/env bash
# Tone path unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_tone
mkdir -p "$build"
cd "$root"

passed=0
failed=0

# Build one testbench and run it
run_test() {
  local name=$1
  local top=$2
  shift 2
  echo "unit_tone: building $name"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal -j 4 \
      --top-module "$top" -Mdir "$build/$name" -o sim "$@" > "$build/$name.build.log" 2>&1; then
    echo "unit_tone: $name did not build, see $build/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  echo "unit_tone: running $name"
  if "$build/$name/sim" > "$build/$name.log" 2>&1; then
    grep -v '^-' "$build/$name.log" | tail -n 3
    passed=$((passed + 1))
  else
    grep -v '^-' "$build/$name.log" | tail -n 12
    echo "unit_tone: $name FAILED, see $build/$name.log"
    failed=$((failed + 1))
  fi
}

banks="rtl/spectrum_bank.sv rtl/coupling_bank.sv rtl/sram_256x256.sv rtl/sram_256x128.sv
       rtl/sram/fakeram7_256x256.sv rtl/sram/fakeram_256x128.sv"
tone="rtl/tone_equalizer.sv rtl/complex_multiplier.sv rtl/serial_complex_multiplier.sv rtl/phase_generator.sv rtl/cosine_table.sv"

run_test phase phase_generator_tb tests/unit/tone/phase_generator_tb.sv \
  rtl/phase_generator.sv rtl/cosine_table.sv
run_test spectrum spectrum_bank_tb tests/unit/tone/spectrum_bank_tb.sv \
  rtl/spectrum_bank.sv rtl/sram_256x256.sv rtl/sram/fakeram7_256x256.sv
run_test coupling coupling_bank_tb tests/unit/tone/coupling_bank_tb.sv \
  rtl/coupling_bank.sv rtl/sram_256x128.sv rtl/sram/fakeram_256x128.sv
for terms in 3 2; do
  # shellcheck disable=SC2086
  run_test "equalizer_terms$terms" tone_equalizer_tb -GTERMS=$terms \
    tests/unit/tone/tone_equalizer_tb.sv $tone $banks
done

echo "unit_tone: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
