#!/bin/bash
# Sequential equivalence of a changed RTL against a reference RTL
# Usage: tools/rtl_equivalence.sh WORK_DIR KIT_DIR GOLDEN_ROOT CANDIDATE_ROOT
# Each root holds the files that design.json lists. The candidate is
# synthesized as the flow does it, and the job compares it with a reference
# made from the golden RTL. RESET (a job map), BUDGET_S and THREADS may be set.
# TOP names a unit to compare alone, with its CLOCKS and CONSTANTS (job
# values); a unit is synthesized by flags, not by the flow's script.
set -euo pipefail

work_dir=$1
kit_dir=$2
golden_root=$(realpath "$3")
candidate_root=$(realpath "$4")
top=${TOP:-lungfish_ura}
clocks=${CLOCKS:-"['clk_core', 'pclk']"}
constants=${CONSTANTS:-"{scan_en: 0, test_mode: 0}"}
reset=${RESET:-"{rst_core_n: 0, presetn: 0}"}
budget=${BUDGET_S:-1800}
threads=${THREADS:-4}
project=$(realpath "$(dirname "$0")/..")
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/sky130hd}
cell_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_lib=$kit_dir/sram/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$project/design.json")

rm -rf "$work_dir"
mkdir -p "$work_dir"/{ref,net,libs}
work_dir=$(realpath "$work_dir")
cp "$cell_lib" "$sram_lib" "$work_dir/libs/"

# reference from the golden RTL
gatesyn ref --top $top --lib "$cell_lib" --lib "$sram_lib" --threads $threads \
  --findings "$work_dir/ref/findings.txt" -o "$work_dir/ref/ref.v" \
  "${files[@]/#/$golden_root/}"

# candidate through the flow's synthesis script, or a unit by flags
if [ "$top" = lungfish_ura ]; then
  (cd "$project" && gatesyn tools/synth.tcl "$work_dir/synth" "$kit_dir" constraints/lungfish_ura_func.sdc \
    "${files[@]/#/$candidate_root/}") > "$work_dir/synth.log" 2>&1 || { tail -20 "$work_dir/synth.log"; exit 1; }
else
  mkdir -p "$work_dir/synth"
  gatesyn --top "$top" --lib "$cell_lib" --lib "$sram_lib" --threads "$threads" --same-polarity \
    --stages "$work_dir/synth/stages" -o "$work_dir/synth/$top.v" \
    "${files[@]/#/$candidate_root/}" > "$work_dir/synth.log" 2>&1 || { tail -20 "$work_dir/synth.log"; exit 1; }
fi
cp "$work_dir/synth/$top.v" "$work_dir/net/net.v"
cp -r "$work_dir/synth/stages" "$work_dir/stages"

cat > "$work_dir/job.yaml" <<JOB
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['libs/$(basename "$cell_lib")', 'libs/$(basename "$sram_lib")']
mode: replace
golden_x: free
coarse_cells: true
clock: $clocks
control_rule: off
constants: $constants
reset: $reset
reset_cycles: 4
hints: ['stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Exit 0 is a proof, 1 a difference and 2 no answer within the budget.
cd "$work_dir"
start=$(date +%s)
status=0
eqcheck --config job.yaml || status=$?
echo "equivalence: exit $status after $(( $(date +%s) - start )) s"
exit $status
