#!/bin/bash
# Equivalence of one mutant (a patch under tests/mutants/) against the RTL
# Usage: tools/mutant_equivalence.sh WORK_DIR KIT_DIR PATCH [RTL_ROOT]
# RTL_ROOT holds the reference RTL, by default this checkout. A line
# 'reset: {...}' in the patch's header replaces the job's reset; TOP,
# CLOCKS and CONSTANTS pass on to tools/rtl_equivalence.sh.
set -euo pipefail

work_dir=$1
kit_dir=$2
patch_file=$(realpath "$3")
project=$(realpath "$(dirname "$0")/..")
root=$(realpath "${4:-$project}")

rm -rf "$work_dir"
mkdir -p "$work_dir/golden" "$work_dir/mutant"
cp -r "$root/rtl" "$work_dir/golden/"
cp -r "$root/rtl" "$work_dir/mutant/"
patch -s -p1 -d "$work_dir/mutant" < "$patch_file"

reset_line=$(sed -n '/^diff /q; s/^reset: //p' "$patch_file")
if [ -n "$reset_line" ]; then
  export RESET=$reset_line
fi

"$project/tools/rtl_equivalence.sh" "$work_dir/job" "$kit_dir" "$work_dir/golden" "$work_dir/mutant"
