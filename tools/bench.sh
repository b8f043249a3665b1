#!/bin/bash
# Every run of the testbench in poppy, four-state
# Usage: tools/bench.sh WORK_DIR DESIGN_JSON [RUN...]
set -uo pipefail

work_dir=$1
design_json=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
command -v poppy >/dev/null || { echo "bench: poppy is not on PATH"; exit 1; }
mkdir -p "$work_dir"

# sources and runs from design.json
python3 - "$root" "$design_json" "$work_dir/files.f" "$work_dir/runs.txt" "$work_dir/period.txt" <<'LIST' || exit 1
import json, sys
root, design_json, files, runs, period = sys.argv[1:6]
design = json.load(open(design_json))
open(period, "w").write(f"{design['clocks'][0]['period_ns']}\n")
open(files, "w").write("".join(f"{root}/{name}\n" for name in design["files"] + design["bench"]["files"]))
open(runs, "w").write("".join(arg.replace("+test=", "") + "\n" for arg in design["bench"]["plusargs"]))
LIST
period=$(cat "$work_dir/period.txt")
runs=("$@")
[ ${#runs[@]} -gt 0 ] || mapfile -t runs < "$work_dir/runs.txt"

status=0
for run in "${runs[@]}"; do
  timeout 600 poppy sim -f "$work_dir/files.f" --top lungfish_ura_tb --timescale 1ns/1ps --threads 4 \
    +test=$run +period_ns=$period > "$work_dir/$run.log" 2>&1
  code=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$work_dir/$run.log" | tail -n 1)
  echo "$run: exit $code, ${verdict:-no verdict}"
  if [ $code -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
    status=1
  fi
done
[ $status -eq 0 ] && echo "bench: PASS" || echo "bench: FAIL"
exit $status
