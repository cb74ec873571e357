#!/bin/bash
# Tools on PATH

for tool in signoff gatesyn laypnr eqcheck poppy verilator yosys openroad klayout python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "ci: $tool is not installed"
    exit 1
  fi
done
echo "ci: the design tools are on PATH"
