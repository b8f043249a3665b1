#!/bin/bash
# Four-state reset check of a netlist from an unknown start
# Usage: tools/reset_check.sh WORK_DIR NETLIST
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 WORK_DIR NETLIST"
  echo "reset check: FAIL"
  exit 2
fi
work_dir=$1
netlist=$2
root=$(cd "$(dirname "$0")/.." && pwd)
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v

fail() {
  echo "$1"
  echo "reset check: FAIL"
  exit 1
}

for file in "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram_model"; do
  [ -f "$file" ] || fail "reset check: missing $file"
done
command -v poppy >/dev/null || fail "reset check: poppy is not on PATH"
rm -rf "$work_dir"
mkdir -p "$work_dir"

cat > "$work_dir/files.f" <<LIST
$cells/primitives.v
$cells/sky130_fd_sc_hd.v
$sram_model
$(realpath "$netlist")
$root/tb/gate/reset_check_tb.sv
LIST

# Registers start at X (no -initreg, no two-state part). The flops get a
# 1 ns clock-to-Q so that the zero-delay clock trees cannot race the data.
start=$(date +%s)
timeout 600 poppy sim -f "$work_dir/files.f" --top reset_check_tb \
  -DFUNCTIONAL -DUNIT_DELAY=#1 -nospecify --timescale 1ns/1ps --threads 4 \
  > "$work_dir/sim.log" 2>&1
status=$?
grep -v 'warning' "$work_dir/sim.log" | grep -v '^reset check: \(PASS\|FAIL\)$'
echo "simulation: exit $status after $(( $(date +%s) - start )) s, log $work_dir/sim.log"
[ $status -eq 124 ] && fail "reset check: the simulation timed out"
if [ $status -ne 0 ] || ! grep -q '^reset check: PASS' "$work_dir/sim.log"; then
  fail "reset check: X, Z or a wrong level on a control output, or the simulation failed"
fi
echo "reset check: PASS"
