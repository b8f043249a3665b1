#!/bin/bash
# Every run of the testbench in poppy's Verilator front end, two-state
# Usage: tools/bench_two_state.sh WORK_DIR DESIGN_JSON [RUN...]
set -uo pipefail

work_dir=$1
design=$2
shift 2
command -v poppy >/dev/null || { echo "bench: poppy is not on PATH"; exit 1; }
mkdir -p "$work_dir"

# sources, runs and the first clock's period from the design description
python3 - "$design" "$work_dir" <<'LIST' || exit 1
import json, sys
design_file, work_dir = sys.argv[1:3]
design = json.load(open(design_file))
bench = design["bench"]
open(f"{work_dir}/files.f", "w").write("".join(f"{name}\n" for name in design["files"] + bench["files"]))
open(f"{work_dir}/runs.txt", "w").write("".join(arg.replace("+test=", "") + "\n" for arg in bench["plusargs"]))
open(f"{work_dir}/settings.txt", "w").write(
    f"{bench['top']}\n{bench.get('timescale') or '1ns/1ps'}\n{design['clocks'][0]['period_ns']}\n")
LIST
{ read -r top; read -r timescale; read -r period_ns; } < "$work_dir/settings.txt"
runs=("$@")
[ ${#runs[@]} -gt 0 ] || mapfile -t runs < "$work_dir/runs.txt"
[ ${#runs[@]} -gt 0 ] || { echo "bench: $design lists no runs"; exit 1; }

# build
rm -rf "$work_dir/obj"
poppy verilate --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --cc --main --exe --Mdir "$work_dir/obj" --prefix Vbench -o bench --top-module "$top" \
  --x-initial unique --x-assign unique -f "$work_dir/files.f" > "$work_dir/build.log" 2>&1 \
  && make -s -C "$work_dir/obj" -f Vbench.mk -j 4 >> "$work_dir/build.log" 2>&1 \
  || { tail "$work_dir/build.log"; echo "bench: the build failed"; exit 1; }

# runs
# The front end reports a failed assertion as "%Error: FILE:LINE: Assertion
# failed", and the run stops there, so the place is printed with the verdict.
echo "bench: $design, +period_ns=$period_ns"
status=0
for run in "${runs[@]}"; do
  timeout 600 "$work_dir/obj/bench" +test=$run +period_ns=$period_ns > "$work_dir/$run.log" 2>&1
  code=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$work_dir/$run.log" | tail -n 1)
  assertion=$(sed -n 's/.*%Error: \([^ ]*:[0-9]*\): Assertion failed.*/\1/p' "$work_dir/$run.log" | head -n 1)
  echo "$run: exit $code, ${verdict:-no verdict}${assertion:+, assertion failed at $assertion}"
  if [ $code -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
    status=1
  fi
done
[ $status -eq 0 ] && echo "bench: PASS" || echo "bench: FAIL"
exit $status
