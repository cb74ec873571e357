#!/bin/sh
# Unit test of fft1024 against its golden model

set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/unit_fft"
rtl="${FFT_RTL:-$root/rtl}"
mkdir -p "$build"
cd "$root"

echo "run.sh: checking the twiddle table"
python3 "$here/fft_golden.py" table "$build/fft_twiddle_table.sv"
if ! cmp -s "$build/fft_twiddle_table.sv" "$rtl/fft_twiddle_table.sv"; then
  echo "run.sh: rtl/fft_twiddle_table.sv differs from the generator"
  exit 1
fi

echo "run.sh: writing the vectors"
python3 "$here/fft_golden.py" vectors "$build/vectors" --frames 8 --seed 1

echo "run.sh: building the testbench"
verilator --binary --timing -j 4 -Wno-fatal --x-assign unique --x-initial unique \
  --top-module fft_tb -Mdir "$build/obj" -o fft_tb \
  "$rtl"/fft1024.sv "$rtl"/fft_*.sv "$rtl"/sram_256x64.sv "$rtl"/sram_128x64.sv \
  "$rtl"/regfile_64x64.sv "$rtl"/sram/fakeram_256x64.sv "$rtl"/sram/fakeram7_128x64.sv \
  "$rtl"/sram/fakeregfile_64x64.sv "$here/fft_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }

failed=0
for run in "0 0 1" "1 0 2" "1 0 3" "2 0 4" "3 0 5" "1 0 6" "0 1 7" "1 1 8" "1 2 9"; do
  set -- $run
  name="stall$1_abort$2_seed$3"
  log="$build/$name.log"
  "$build/obj/fft_tb" +vectors="$build/vectors" +stall="$1" +abort="$2" +seed="$3" \
    +verilator+seed+"$3" +verilator+rand+reset+2 > "$log" 2>&1 || true
  if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "run.sh: $name passed ($(grep -c checked "$log") frames)"
  else
    echo "run.sh: $name FAILED, see $log"
    grep ERROR "$log" | head -5
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "run.sh: FAIL"
  exit 1
fi
echo "run.sh: PASS"
