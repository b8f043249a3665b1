#!/bin/bash
# The aligner's desync assertion seen to fail: desync forced high on the first
# word of every assigned segment, in a copy of the RTL, then one bench run.
# Run from the project's root; passes when the run fails on the assertion.
set -u
out=${1:-build/desync_forced}
rm -rf "$out"
mkdir -p "$out/rtl"
cp rtl/*.sv "$out/rtl/"
sed -i 's/work_mode == MODE_ASSIGNED \&\& work_flow != item_flow;/work_mode == MODE_ASSIGNED;/' "$out/rtl/ura_aligner.sv"
if cmp -s rtl/ura_aligner.sv "$out/rtl/ura_aligner.sv"; then
  echo "desync_forced: the desync expression was not found"
  exit 1
fi

# design description of the copy
python3 - "$out" <<'COPY' || exit 1
import json, sys
out = sys.argv[1]
design = json.load(open("design.json"))
design["files"] = [f"{out}/{name}" if name.startswith("rtl/") else name for name in design["files"]]
json.dump(design, open(f"{out}/design.json", "w"), indent=2)
COPY

make --no-print-directory bench BENCH_DESIGN="$out/design.json" BENCH_DIR="$out/bench" BENCH_RUNS=frames > "$out/bench.txt" 2>&1
status=$?
grep -E "^frames: " "$out/bench.txt" || tail "$out/bench.txt"
if [ $status -ne 0 ] && grep -q "^frames: .*assertion failed at [^ ]*ura_aligner.sv:[0-9]*$" "$out/bench.txt"; then
  echo "desync_forced: the run failed on the desync assertion, as it must"
  exit 0
fi
echo "desync_forced: the run did not fail on the desync assertion (exit $status)"
exit 1
