#!/bin/bash
# Sequential proofs of the changed units of a candidate RTL against a golden RTL
# Usage: tools/unit_equivalence.sh OUT_DIR GOLDEN_ROOT CANDIDATE_ROOT [UNIT...]
# Without units, every module whose file differs between the roots is proved.
# BUDGET_S (time limit of each proof), THREADS and WRAPPER_STEPS may be set.
set -uo pipefail

out_dir=$1
golden_root=$(realpath "$2")
candidate_root=$(realpath "$3")
shift 3
budget=${BUDGET_S:-1800}
threads=${THREADS:-4}
project=$(realpath "$(dirname "$0")/..")
wrapper=ura_sram_256x32
cell_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$project/design.json")

rm -rf "$out_dir"
mkdir -p "$out_dir"
out_dir=$(realpath "$out_dir")
summary=$out_dir/summary.txt

# changed units
units=("$@")
if [ ${#units[@]} -eq 0 ]; then
  for file in "${files[@]}"; do
    cmp -s "$golden_root/$file" "$candidate_root/$file" && continue
    module=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$candidate_root/$file")
    if [ -z "$module" ]; then
      echo "unit equivalence: $file differs and holds no module, so no unit proof covers it; name the units" | tee "$summary"
      exit 1
    fi
    units+=("$module")
  done
fi
if [ ${#units[@]} -eq 0 ]; then
  echo "unit equivalence: the roots do not differ, so there is nothing to prove" | tee "$summary"
  exit 1
fi

printf '%-16s  %-52s  %-32s  %6s  %7s  %s\n' unit method depth limit seconds result > "$summary"
failed=0

record() {
  printf '%-16s  %-52s  %-32s  %5ss  %7s  %s\n' "$@" >> "$summary"
  [ "$6" = pass ] || failed=1
}

# The memory wrapper on the macro model. eqcheck found no relation between
# the two wrappers' registers (exit 2), since a stopped port keeps a stale
# address in the macro, so this one is a k-induction in sby instead. The depth
# counts solver steps, two a cycle.
prove_wrapper() {
  local dir=$out_dir/$wrapper
  local steps=${WRAPPER_STEPS:-20}
  local start=$(date +%s)
  mkdir -p "$dir/src"
  sed "s/^module $wrapper\b/module ${wrapper}_golden/" "$golden_root/rtl/$wrapper.sv" > "$dir/src/${wrapper}_golden.sv"
  cp "$candidate_root/rtl/$wrapper.sv" "$candidate_root/rtl/ura_clock_gate.sv" "$dir/src/"
  cp "$project/tests/proof/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$project/tests/proof/proof_steps.v" \
    "$project/tests/proof/${wrapper}_proof.sv" "$project/tb/models/sky130_fd_sc_hd__sdlclkp_1.v" "$dir/src/"
  cat > "$dir/$wrapper.sby" <<SBY
[options]
mode prove
depth $steps
multiclock on
timeout $budget

[engines]
smtbmc --keep-going yices

[script]
read_slang -D SYNTHESIS --top ${wrapper}_proof --blackboxed-module proof_first_step --blackboxed-module proof_last_step --blackboxed-module proof_any_word sky130_sram_1kbyte_1rw1r_32x256_8.v sky130_fd_sc_hd__sdlclkp_1.v ura_clock_gate.sv ${wrapper}_golden.sv $wrapper.sv ${wrapper}_proof.sv
read_verilog -formal -overwrite proof_steps.v
prep -top ${wrapper}_proof

[files]
$(ls "$dir"/src/*)
SBY

  # sby leaves a file named by the status in its folder.
  local exit_code=0 status=none word result
  (cd "$dir" && timeout $(( budget + 300 )) sby -f -d proof "$wrapper.sby") > "$dir/sby.log" 2>&1 || exit_code=$?
  local seconds=$(( $(date +%s) - start ))
  for word in PASS FAIL UNKNOWN TIMEOUT ERROR; do
    [ -e "$dir/proof/$word" ] && status=$word
  done
  [ $exit_code -eq 124 ] && status=TIMEOUT
  case $status in
    PASS) result=pass ;;
    FAIL) result=fail ;;
    UNKNOWN|TIMEOUT) result=open ;;
    *) result=error ;;
  esac
  [ $exit_code -eq 0 ] || [ $result != pass ] || result=error
  local depth=-
  [ $result = pass ] && depth="unbounded, k-induction $steps steps"
  [ $result = fail ] && depth="counterexample at step $(grep -oE 'failed assertion .* step [0-9]+' "$dir/sby.log" | grep -oE '[0-9]+$' | sort -n | head -1)"
  record $wrapper "sby k-induction (smtbmc yices), macro model" "$depth" $budget $seconds $result
  echo "$wrapper: sby $status (exit $exit_code) after $seconds s"
  grep -oE "successful proof.*|failed assertion [^ ]+ at [^ ]+( step [0-9]+)?" "$dir/sby.log" | sort -u
}

# Any other unit in eqcheck, with the memory wrapper as a black box of the
# ports that both releases share
prove_unit() {
  local unit=$1
  local dir=$out_dir/$unit
  mkdir -p "$dir"/{ref,net,libs,src}
  cp "$cell_lib" "$dir/libs/"
  local lib=$dir/libs/$(basename "$cell_lib")
  local start=$(date +%s)
  local side root
  for side in golden candidate; do
    [ $side = golden ] && root=$golden_root || root=$candidate_root
    gatesyn ports --top $unit --top $wrapper -o "$dir/src/${side}_ports.json" "${files[@]/#/$root/}" \
      > "$dir/${side}_ports.log" 2>&1 || { record $unit "eqcheck, ports" - $budget 0 error; return; }
  done

  local values
  values=$(python3 "$project/tools/unit_proof.py" tops $unit "$dir/src/golden_ports.json" "$dir/src/candidate_ports.json" \
    "$dir/src/golden_top.sv" "$dir/src/candidate_top.sv" && \
    python3 "$project/tools/unit_proof.py" shims $wrapper "$dir/src/golden_ports.json" "$dir/src/candidate_ports.json" \
    "$dir/src/box.sv" "$dir/src/golden_$wrapper.sv" "$dir/src/candidate_$wrapper.sv") \
    || { echo "$values"; record $unit "eqcheck, proof tops" - $budget 0 error; return; }
  local top=$(sed -n 's/^top //p' <<< "$values")
  local clocks=$(sed -n 's/^clocks //p' <<< "$values")
  local reset=$(sed -n 's/^reset //p' <<< "$values")
  local constants=$(sed -n 's/^constants //p' <<< "$values")
  local control_rule=on
  [[ $clocks == *,* ]] && control_rule=off

  local golden_files=() candidate_files=() file
  for file in "${files[@]}"; do
    if [ "$file" = rtl/$wrapper.sv ]; then
      golden_files+=("$dir/src/golden_$wrapper.sv")
      candidate_files+=("$dir/src/candidate_$wrapper.sv")
    else
      golden_files+=("$golden_root/$file")
      candidate_files+=("$candidate_root/$file")
    fi
  done

  # reference from the golden, candidate by flags
  if ! gatesyn ref --top $top --lib "$lib" --blackbox ${wrapper}_box --threads $threads \
      --findings "$dir/ref/findings.txt" -o "$dir/ref/ref.v" \
      "$dir/src/box.sv" "${golden_files[@]}" "$dir/src/golden_top.sv" > "$dir/ref.log" 2>&1; then
    record $unit "eqcheck, reference" - $budget $(( $(date +%s) - start )) error
    return
  fi
  if ! gatesyn --top $top --lib "$lib" --blackbox ${wrapper}_box --threads $threads --same-polarity \
      --stages "$dir/stages" -o "$dir/net/net.v" \
      "$dir/src/box.sv" "${candidate_files[@]}" "$dir/src/candidate_top.sv" > "$dir/synth.log" 2>&1; then
    record $unit "eqcheck, synthesis" - $budget $(( $(date +%s) - start )) error
    return
  fi

  local method="eqcheck replace, gates as enables"
  grep -q "${wrapper}_box" "$dir/ref/ref.v.boxes" 2>/dev/null && method="$method, wrapper boxed"

  cat > "$dir/job.yaml" <<JOB
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['libs/$(basename "$cell_lib")']
mode: replace
unset_registers: chosen_after_reset
golden_x: free
coarse_cells: true
clock: $clocks
clock_gates: as_enables
control_rule: $control_rule
constants: $constants
reset: $reset
reset_cycles: 4
hints: ['stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

  # Exit 0 is a proof, 1 a difference, 2 no answer within the budget and
  # 3 to 5 a job that could not run.
  local status=0
  (cd "$dir" && timeout $(( budget + 300 )) eqcheck --config job.yaml) > "$dir/run.log" 2>&1 || status=$?
  local seconds=$(( $(date +%s) - start ))
  local result
  case $status in
    0) result=pass ;;
    1) result=fail ;;
    2|124) result=open ;;
    *) result=error ;;
  esac
  local depth=-
  [ $result = pass ] && depth=unbounded
  record $unit "$method" $depth $budget $seconds $result
  echo "$unit: eqcheck exit $status after $seconds s"
  grep -m1 "Verdict" "$dir/run.log" | sed 's/.*\] //' | cut -c1-300

  [[ $method == *boxed ]] && prove_pins $unit "$dir"
}

# The inputs that the box leaves out (rst_n, scan_en) must reach every
# wrapper from the unit instance that holds it. The units' own assertions are
# dropped here, because they hold only for the inputs that the block gives.
prove_pins() {
  local unit=$1 dir=$2/pins
  local start=$(date +%s)
  mkdir -p "$dir"
  grep -oE "${wrapper}_box +[^ ]+" "$2/net/net.v" > "$dir/boxes.txt"
  if ! python3 "$project/tools/unit_proof.py" pins $unit $wrapper "$2/src/candidate_ports.json" "$2/src/golden_ports.json" \
      "$dir/boxes.txt" "$dir/${unit}_pins.sv" > "$dir/checks.txt"; then
    record $unit "sby, wrapper pins" - $budget $(( $(date +%s) - start )) error
    return
  fi
  [ "$(cat "$dir/checks.txt")" = 0 ] && return
  cat > "$dir/pins.sby" <<SBY
[options]
mode prove
depth 2
multiclock on
timeout $budget

[engines]
smtbmc yices

[script]
read_slang -D SYNTHESIS --top ${unit}_pins $(for file in "${files[@]}"; do printf '%s ' "$(basename "$file")"; done)sky130_sram_1kbyte_1rw1r_32x256_8.v sky130_fd_sc_hd__sdlclkp_1.v ${unit}_pins.sv
prep -top ${unit}_pins
chformal -remove ${unit}_pins/t:\$check ${unit}_pins/pin_* %d

[files]
$(printf '%s\n' "${files[@]/#/$candidate_root/}")
$project/tests/proof/sky130_sram_1kbyte_1rw1r_32x256_8.v
$project/tb/models/sky130_fd_sc_hd__sdlclkp_1.v
$dir/${unit}_pins.sv
SBY
  local exit_code=0 result=error
  (cd "$dir" && timeout $(( budget + 300 )) sby -f -d proof pins.sby) > "$dir/sby.log" 2>&1 || exit_code=$?
  local seconds=$(( $(date +%s) - start ))
  [ -e "$dir/proof/PASS" ] && [ $exit_code -eq 0 ] && result=pass
  [ -e "$dir/proof/FAIL" ] && result=fail
  [ $exit_code -eq 124 ] && result=open
  local depth=-
  [ $result = pass ] && depth="unbounded, k = 2"
  record $unit "sby, wrapper pins ($(cat "$dir/checks.txt") checks)" "$depth" $budget $seconds $result
  echo "$unit pins: $result after $seconds s"
  grep -oE "failed assertion [^ ]+" "$dir/sby.log" | sort -u
}

for unit in "${units[@]}"; do
  if [ "$unit" = $wrapper ]; then
    prove_wrapper
  else
    prove_unit "$unit"
  fi
done

cat "$summary"
if [ $failed -ne 0 ]; then
  echo "unit equivalence: FAILED, a proof that did not pass is listed above"
  exit 1
fi
echo "unit equivalence: every proof passed"
