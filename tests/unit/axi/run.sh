#!/usr/bin/env bash
# AXI register unit test
set -euo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
rtl="${RTL_DIR:-$root/rtl}"
build="${BUILD_DIR:-$root/build/unit_axi}"
bench="$root/tests/unit/axi"
seeds="${SEEDS:-1 2 3}"

sources=(
  "$root/tests/models/ICGx1_ASAP7_75t_R.v"
  "$rtl/clock_gate.sv"
  "$rtl/reset_register.sv"
  "$rtl/axi_registers.sv"
  "$rtl/coupling_access.sv"
  "$bench/coupling_bank_stub.sv"
  "$bench/axi_registers_tb.sv"
)

# Lint the units
for terms in ${LINT_TERMS-2 3}; do
  echo "lint TERMS=$terms"
  verilator --lint-only -Wall -GTERMS=$terms --top-module axi_registers "$rtl/axi_registers.sv" "$rtl/reset_register.sv"
  verilator --lint-only -Wall -GTERMS=$terms --top-module coupling_access "$rtl/coupling_access.sv"
done

# Build and run each size
for terms in 2 3; do
  out="$build/terms$terms"
  mkdir -p "$out"
  echo "build TERMS=$terms"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -GTERMS=$terms --top-module axi_registers_tb \
    --Mdir "$out/obj" -o axi_registers_tb "${sources[@]}" > "$out/build.log" 2>&1 \
    || { cat "$out/build.log"; exit 1; }
  for seed in $seeds; do
    echo "run TERMS=$terms seed=$seed"
    "$out/obj/axi_registers_tb" +seed=$seed > "$out/seed$seed.log" 2>&1 || { tail -40 "$out/seed$seed.log"; exit 1; }
    grep -E "checks|PASS" "$out/seed$seed.log"
  done
done
echo "unit_axi PASS"
