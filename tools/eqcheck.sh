#!/bin/bash
# Equivalence of the netlist and the RTL

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=${NETLIST:?NETLIST must name the netlist to prove}
hints=${HINTS:?HINTS must name the hints folder of the same synthesis}
design=${DESIGN_JSON:-design.json}
threads=${THREADS:-4}
budget=${BUDGET_SECONDS:-1500}

# Work in the real folder, because the checker refuses a path through a link
work=$(realpath -m "${WORK:-build/eqcheck/proof}")
inputs=$work/inputs
rm -rf "$work"
mkdir -p "$inputs"
echo "eqcheck: netlist $netlist"
echo "eqcheck: hints $hints"
echo "eqcheck: working in $work"
for path in "$netlist" "$hints" "$design"; do
  [ -e "$path" ] || { echo "eqcheck: FAIL, missing $path"; exit 1; }
done

# List the slow-corner cell libraries and the macros, as synthesis reads them
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in RVT LVT SLVT; do
  libraries+=($lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*)
done
for macro in fakeram7_2048x39 fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64; do
  libraries+=("$lib_dir/$macro.lib")
done

# Read the top and the RTL files of the design
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
echo "eqcheck: ${#rtl_files[@]} RTL files, top $top"

# Write the reference without the scan outputs, which the RTL ties low
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done
terms=3
echo "eqcheck: writing the reference at TERMS=$terms"
gatesyn ref --top "$top" -G TERMS=$terms "${library_options[@]}" \
  --remove-port scan_out --findings "$inputs/reference.findings" \
  --threads "$threads" -o "$inputs/reference.v" "${rtl_files[@]}" > "$work/reference.log" 2>&1 \
  || { tail -n 20 "$work/reference.log"; echo "eqcheck: FAIL, the reference was not written"; exit 1; }
if [ -s "$inputs/reference.findings" ]; then
  echo "eqcheck: findings of the reference"
  cut -d' ' -f1 "$inputs/reference.findings" | sort | uniq -c
fi

# Let an x of the RTL take any value where the RTL has one, as synthesis does
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$inputs/reference.findings"; then
  golden_x=dont_care
  echo "eqcheck: the RTL holds x, so its x values are taken as don't-care"
  grep -E '^(x|undriven|full_case|parallel_case) |can pass the end' "$inputs/reference.findings" | sed 's/^/  /'
fi

# Copy the netlist with scan_out turned into an inner wire
echo "eqcheck: copying the netlist without the scan outputs"
python3 - "$netlist" "$inputs/netlist.v" "$top" <<'PYTHON'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"eqcheck: no module {top} in {source}")
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit(f"eqcheck: {top} in {source} has no port scan_out")
ports.remove("scan_out")
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+\[7:0\]\s+scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"eqcheck: no declaration 'output [7:0] scan_out' in {source}")
open(target, "w").write(text)
PYTHON

# Copy the hints as plain files
cp -rL "$hints" "$inputs/hints"

# Write the job, with both resets held long enough for two AXI clock edges
job=$work/job.yaml
reset_cycles=4
{
  echo "input_paths:"
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files:"
  for library in "${libraries[@]}"; do
    echo "  - '$library'"
  done
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "clock_gates: as_enables"
  echo "reset: {rst_n: 0, aresetn: 0}"
  echo "reset_cycles: $reset_cycles"
  echo "constants: {scan_en: 0}"
  echo "hints: ['inputs/hints']"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$job"
echo "eqcheck: wrote $job"

# Run the proof, which passes on exit 0 alone
echo "eqcheck: proving, at most $budget s"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 15 run.log
case $status in
  0) echo "eqcheck: PASS" ;;
  1) echo "eqcheck: FAIL, the netlist differs from the RTL (see $work/report.json)" ;;
  2) echo "eqcheck: FAIL, no answer (see $work/report.json)" ;;
  *) echo "eqcheck: FAIL, exit $status (see $work/run.log)" ;;
esac
exit $status
