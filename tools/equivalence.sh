#!/bin/bash
# Equivalence of the placed netlist (scan stitched) with the RTL
# Usage: tools/equivalence.sh WORK_DIR NETLIST STAGES_DIR KIT_DIR RTL_FILES...
# eqcheck refuses paths through a link and inputs in its working folder, so
# the job runs in the real folder with every input copied one folder below.
set -euo pipefail

work_dir=$1
netlist=$2
stages_dir=$3
kit_dir=$4
shift 4
rtl_files=("$@")
top=lungfish_ura
cell_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_lib=$kit_dir/sram/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

rm -rf "$work_dir"
mkdir -p "$work_dir"/{ref,net,libs}
cp "$cell_lib" "$sram_lib" "$work_dir/libs/"
cp -r "$stages_dir" "$work_dir/stages"

# reference from the RTL, without the scan outputs that only the layout drives
gatesyn ref --top $top --lib "$cell_lib" --lib "$sram_lib" --threads 4 \
  --remove-port scan_out --findings "$work_dir/ref/findings.txt" \
  -o "$work_dir/ref/ref.v" "${rtl_files[@]}"

# the placed netlist with scan_out turned into a wire
python3 - "$netlist" "$work_dir/net/net.v" <<'EDIT'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
ports = [port.strip() for port in head[head.index("(") + 1:].split(",")]
head = head[:head.index("(") + 1] + ",\n    ".join(port for port in ports if port != "scan_out")
rest, count = re.subn(r"^(\s*)output(\s+\[7:0\])?\s+scan_out;", r"\1wire\2 scan_out;", rest, flags=re.M)
if count != 1:
    sys.exit("eqcheck: no scan_out port in " + sys.argv[1])
open(sys.argv[2], "w").write(head + ");" + rest)
EDIT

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
clock: ['clk_core', 'pclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
reset: {rst_core_n: 0, presetn: 0}
reset_cycles: 4
hints: ['stages']
threads: 4
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$(realpath "$work_dir")"
eqcheck --config job.yaml
