#!/bin/bash
# Scan shift simulation of a stitched netlist through every chain
# Usage: tools/scan_shift.sh WORK_DIR NETLIST CHAINS_RECORD CHAINS BALANCE_PCT
set -uo pipefail

if [ $# -ne 5 ]; then
  echo "usage: $0 WORK_DIR NETLIST CHAINS_RECORD CHAINS BALANCE_PCT"
  echo "scan shift: FAIL"
  exit 2
fi
work_dir=$1
netlist=$2
record=$3
chains=$4
balance_pct=$5
root=$(cd "$(dirname "$0")/.." && pwd)
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v

fail() {
  echo "$1"
  echo "scan shift: FAIL"
  exit 1
}

for file in "$netlist" "$record" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram_model"; do
  [ -f "$file" ] || fail "scan shift: missing $file"
done
command -v poppy >/dev/null || fail "scan shift: poppy is not on PATH"
rm -rf "$work_dir"
mkdir -p "$work_dir"

# chains traced in the netlist
python3 "$root/scripts/scan_chains.py" "$netlist" --models "$cells/sky130_fd_sc_hd.v" "$sram_model" \
  --chains "$chains" --balance-pct "$balance_pct" --record "$record" \
  --plusargs "$work_dir/chains.f" --order "$work_dir/order.txt" > "$work_dir/trace.log" 2>&1
trace_status=$?
grep -v '^scan chains: \(PASS\|FAIL\)$' "$work_dir/trace.log"
[ -s "$work_dir/chains.f" ] || fail "scan shift: no chain could be traced"

# file list
cat > "$work_dir/files.f" <<LIST
$cells/primitives.v
$cells/sky130_fd_sc_hd.v
$sram_model
$(realpath "$netlist")
$root/tb/gate/scan_shift_tb.sv
LIST

# The cell models give the flops a 1 ns clock-to-Q and every other cell no
# delay, so the unbalanced levels of the zero-delay clock trees cannot race
# the data from one flop to the next.
start=$(date +%s)
timeout 600 poppy sim -f "$work_dir/files.f" -f "$work_dir/chains.f" --top scan_shift_tb \
  -DFUNCTIONAL -DUNIT_DELAY=#1 -nospecify --timescale 1ns/1ps --threads 4 \
  > "$work_dir/sim.log" 2>&1
sim_status=$?
echo "simulation: exit $sim_status after $(( $(date +%s) - start )) s, log $work_dir/sim.log"
grep -E '^(chain [0-9]+: length|shift simulation: )' "$work_dir/sim.log"
[ $sim_status -eq 124 ] && fail "scan shift: the simulation timed out"

if [ $trace_status -ne 0 ]; then
  fail "scan shift: the chain trace failed"
fi
if [ $sim_status -ne 0 ] || ! grep -q '^shift simulation: PASS' "$work_dir/sim.log"; then
  grep -E -A1 '^(ERROR|FATAL|poppy: error)' "$work_dir/sim.log" | head -8
  fail "scan shift: the simulation failed"
fi
echo "scan shift: PASS"
