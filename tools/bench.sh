#!/bin/bash
# Every run of the testbench in poppy, four-state
# Usage: tools/bench.sh WORK_DIR [RUN...]
set -uo pipefail

work_dir=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)
command -v poppy >/dev/null || { echo "bench: poppy is not on PATH"; exit 1; }
mkdir -p "$work_dir"

# sources and runs from design.json
python3 - "$root" "$work_dir/files.f" "$work_dir/runs.txt" <<'LIST' || exit 1
import json, sys
root, files, runs = sys.argv[1:4]
design = json.load(open(root + "/design.json"))
open(files, "w").write("".join(f"{root}/{name}\n" for name in design["files"] + design["bench"]["files"]))
open(runs, "w").write("".join(arg.replace("+test=", "") + "\n" for arg in design["bench"]["plusargs"]))
LIST
runs=("$@")
[ ${#runs[@]} -gt 0 ] || mapfile -t runs < "$work_dir/runs.txt"

status=0
for run in "${runs[@]}"; do
  timeout 600 poppy sim -f "$work_dir/files.f" --top lungfish_ura_tb --timescale 1ns/1ps --threads 4 \
    +test=$run +period_ns=13.333 > "$work_dir/$run.log" 2>&1
  code=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$work_dir/$run.log" | tail -n 1)
  echo "$run: exit $code, ${verdict:-no verdict}"
  if [ $code -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
    status=1
  fi
done
[ $status -eq 0 ] && echo "bench: PASS" || echo "bench: FAIL"
exit $status
