#!/bin/bash
# Mutants of the LMS hold lines

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${BUILD:-$root/build/mutants/lms_hold}")
jobs=${JOBS:-4}
cases=(${CASES:-lms_hold})

# Each mutant replaces one piece of text, found exactly once and on one line
names=()
files=()
texts=()
replacements=()
descriptions=()
mutant() {
  names+=("$1")
  files+=("$2")
  texts+=("$3")
  replacements+=("$4")
  descriptions+=("$5")
}

mutant control "" "" "" "the RTL as it stands, which must pass"

# Step valid in the tone path
valid="term_step_valid[t] <= lms_pipe[15] && !lms_hold[t];"
mutant ignore_hold rtl/tone_equalizer.sv "$valid" \
  "term_step_valid[t] <= lms_pipe[15];" \
  "held terms still step"
mutant hold_inverted rtl/tone_equalizer.sv "$valid" \
  "term_step_valid[t] <= lms_pipe[15] && lms_hold[t];" \
  "only held terms step"
mutant hold_other_term rtl/tone_equalizer.sv "$valid" \
  "term_step_valid[t] <= lms_pipe[15] && !lms_hold[(t + 1) % TERMS];" \
  "each term takes the bit of the next term"
mutant hold_bit0 rtl/tone_equalizer.sv "$valid" \
  "term_step_valid[t] <= lms_pipe[15] && !lms_hold[0];" \
  "every term takes the bit of term 0"
mutant hold_early_pipe rtl/tone_equalizer.sv "$valid" \
  "term_step_valid[t] <= lms_pipe[15] && !(lms_hold[t] && lms_pipe[14]);" \
  "the hold acts only while stage 14 also holds an LMS tone"
mutant stuck1_term0 rtl/tone_equalizer.sv "$valid" \
  "term_step_valid[t] <= lms_pipe[15] && !(lms_hold[t] || t == 0);" \
  "term 0 is held whatever its bit"
mutant stuck1_term1 rtl/tone_equalizer.sv "$valid" \
  "term_step_valid[t] <= lms_pipe[15] && !(lms_hold[t] || t == 1);" \
  "term 1 is held whatever its bit"
mutant stuck1_term2 rtl/tone_equalizer.sv "$valid" \
  "term_step_valid[t] <= lms_pipe[15] && !(lms_hold[t] || t == 2);" \
  "term 2 is held whatever its bit"
mutant step_valid_stuck0 rtl/tone_equalizer.sv "$valid" \
  "term_step_valid[t] <= 1'b0;" \
  "no term ever steps"
mutant sample_early rtl/tone_equalizer.sv "$valid" \
  "begin static logic hold_early; term_step_valid[t] <= lms_pipe[15] && !hold_early; hold_early = lms_hold[t]; end" \
  "the hold is sampled in cycle c + 14, through a variable that keeps the last edge's bit"
mutant sample_late rtl/tone_equalizer.sv "assign step_valid[t] = term_step_valid[t];" \
  "assign step_valid[t] = term_step_valid[t] && !lms_hold[t];" \
  "the hold is applied again at the step output, in cycle c + 16"

# Address decode and read data
mutant decode_missing rtl/axi_registers.sv "ADDRESS_LMS_HOLD: return 1'b1;" \
  "ADDRESS_COUPLING_DATA: return 1'b1;" \
  "0x038 is left out of the address decode"
mutant read_term_off rtl/axi_registers.sv "ADDRESS_LMS_HOLD: read_value = 32'(lms_hold);" \
  "ADDRESS_LMS_HOLD: read_value = 32'(term_off);" \
  "a read returns TERM_OFF"
mutant read_zero rtl/axi_registers.sv "ADDRESS_LMS_HOLD: read_value = 32'(lms_hold);" \
  "ADDRESS_LMS_HOLD: read_value = 0;" \
  "a read returns 0"
mutant read_bit1_lost rtl/axi_registers.sv "ADDRESS_LMS_HOLD: read_value = 32'(lms_hold);" \
  "ADDRESS_LMS_HOLD: read_value = 32'(lms_hold & 3'b101);" \
  "a read loses bit 1"

# Write merge under byte strobes
merge="assign lms_hold_merged = (lms_hold & ~strobe_mask[TERMS-1:0]) | (write_data[TERMS-1:0] & strobe_mask[TERMS-1:0]);"
mutant no_strobe rtl/axi_registers.sv "$merge" \
  "assign lms_hold_merged = write_data[TERMS-1:0];" \
  "a write ignores the byte strobes"
mutant merge_strobe_inverted rtl/axi_registers.sv "$merge" \
  "assign lms_hold_merged = (lms_hold & strobe_mask[TERMS-1:0]) | (write_data[TERMS-1:0] & ~strobe_mask[TERMS-1:0]);" \
  "the strobes select the old bits instead of the new"
mutant merge_bit2_stuck0 rtl/axi_registers.sv "$merge" \
  "assign lms_hold_merged = ((lms_hold & ~strobe_mask[TERMS-1:0]) | (write_data[TERMS-1:0] & strobe_mask[TERMS-1:0])) & 3'b011;" \
  "a write never sets bit 2"
mutant merge_bit1_stuck1 rtl/axi_registers.sv "$merge" \
  "assign lms_hold_merged = ((lms_hold & ~strobe_mask[TERMS-1:0]) | (write_data[TERMS-1:0] & strobe_mask[TERMS-1:0])) | 3'b010;" \
  "every write sets bit 1"

# Register write and AXI reset
mutant write_to_term_off rtl/axi_registers.sv "ADDRESS_LMS_HOLD: lms_hold <= lms_hold_merged;" \
  "ADDRESS_LMS_HOLD: term_off <= lms_hold_merged;" \
  "a write lands in TERM_OFF"
mutant no_axi_reset rtl/axi_registers.sv "lms_hold <= '0;" \
  "lms_hold <= lms_hold;" \
  "an AXI reset leaves LMS_HOLD as it was"
mutant reset_bit0_lost rtl/axi_registers.sv "lms_hold <= '0;" \
  "lms_hold[2:1] <= '0;" \
  "an AXI reset leaves bit 0 as it was"

# Read the design file list once
design=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 2
models=$(cd "$root" && ls rtl/sram/*.sv tests/models/*.v | tr '\n' ' ')

# Copy one file, apply the mutant's replacement and print the design list that uses the copy
mutate() {
  local number=$1 folder=$2
  local file=${files[$number]} text=${texts[$number]} replacement=${replacements[$number]}
  if [ -z "$file" ]; then
    echo "$design $models"
    return 0
  fi

  # Refuse text that is missing, repeated or spread over lines
  local count
  count=$(grep -oF -- "$text" "$root/$file" | wc -l)
  if [[ $text == *$'\n'* ]] || [ "$count" -ne 1 ]; then
    echo "the text is found $count times in $file, not once on one line" > "$folder/error"
    return 1
  fi
  local content copy
  content=$(cat "$root/$file"; printf x)
  content=${content%x}
  copy="$folder/$(basename "$file")"
  printf '%s' "${content/"$text"/"$replacement"}" > "$copy"
  if cmp -s "$root/$file" "$copy"; then
    echo "the replacement leaves $file as it was" > "$folder/error"
    return 1
  fi
  echo "${design/"$file"/"$copy"} $models"
}

# Build one mutant and run the cases on it
run_mutant() {
  local number=$1
  local name=${names[$number]}
  local folder=$build/$name
  local list status verdict detail
  rm -rf "$folder"
  mkdir -p "$folder"
  if ! list=$(mutate "$number" "$folder"); then
    printf 'error\t%s\n' "$(cat "$folder/error")" > "$folder/verdict"
    echo "$name: error, $(cat "$folder/error")"
    return
  fi

  RTL="$list" BUILD="$folder/bench" JOBS=1 timeout 1200 "$root/tests/bench/run.sh" "${cases[@]}" \
    > "$folder/run.txt" 2>&1
  status=$?
  detail=$(grep -m 1 -E 'BENCH FAIL|NO VERDICT' "$folder/run.txt" | sed -E 's/ +/ /g')
  case $status in
    0) verdict=survived; detail="" ;;
    1) verdict=killed ;;
    124)
      if grep -q '^built in' "$folder/run.txt"; then
        verdict=killed; detail="no verdict within 1200 s"
      else
        verdict=error; detail="build timed out"
      fi
      ;;
    *) verdict=error; detail=$(grep -m 1 -E '%Error|build failed' "$folder/run.txt") ;;
  esac
  [ "$name" = control ] && [ "$verdict" = survived ] && verdict=passed
  printf '%s\t%s\n' "$verdict" "$detail" > "$folder/verdict"
  echo "$name: $verdict"
}

# Run the control and the mutants, a few at a time
mkdir -p "$build"
echo "${#names[@]} runs of ${cases[*]} in $build, $jobs at a time"
start=$(date +%s)
for number in "${!names[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_mutant "$number" &
done
wait
echo "done in $(( $(date +%s) - start )) s"

# Report every mutant and judge the whole
echo
printf '%-22s %-18s %-8s %s\n' mutant file verdict description
failures=0
killed=0
for number in "${!names[@]}"; do
  name=${names[$number]}
  verdict=error
  detail="no verdict"
  [ -f "$build/$name/verdict" ] && IFS=$'\t' read -r verdict detail < "$build/$name/verdict"
  file=$(basename "${files[$number]:-none}")
  printf '%-22s %-18s %-8s %s\n' "$name" "$file" "$verdict" "${descriptions[$number]}"
  [ -n "$detail" ] && printf '%-22s %s\n' "" "$detail"
  if [ "$name" = control ]; then
    [ "$verdict" = passed ] || failures=$((failures + 1))
  elif [ "$verdict" = killed ]; then
    killed=$((killed + 1))
  else
    failures=$((failures + 1))
  fi
done
echo
echo "$killed of $(( ${#names[@]} - 1 )) mutants killed, control $(cut -f 1 "$build/control/verdict")"
[ $failures -eq 0 ]
