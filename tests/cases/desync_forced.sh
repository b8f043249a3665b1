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

files=$(python3 -c 'import json, sys; d = json.load(open("design.json")); out = sys.argv[1]; print(" ".join([out + "/" + f if f.startswith("rtl/") else f for f in d["files"]] + d["bench"]["files"]))' "$out")
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --cc --main --exe --Mdir "$out/obj" --prefix Vbench -o bench --top-module lungfish_ura_tb \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 $files > "$out/build.log" 2>&1 || { tail "$out/build.log"; exit 1; }
make -s -C "$out/obj" -f Vbench.mk -j 3 OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0 >> "$out/build.log" 2>&1 || { tail "$out/build.log"; exit 1; }

"$out/obj/bench" +test=frames +period_ns=13.333 > "$out/frames.log" 2>&1
status=$?
grep -m 3 -E "Assertion failed|BENCH" "$out/frames.log"
if [ $status -ne 0 ] && grep -q "ura_aligner.sv:[0-9]*: Assertion failed" "$out/frames.log"; then
  echo "desync_forced: the run failed on the desync assertion, as it must"
  exit 0
fi
echo "desync_forced: the run did not fail on the desync assertion (exit $status)"
exit 1
