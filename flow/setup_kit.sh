#!/bin/bash
# Run-time copy of the SRAM views, without the withdrawn macro
set -euo pipefail

out_dir=$1
source_dir=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
withdrawn=sky130_sram_2kbyte_1rw1r_32x512_8
macro=sky130_sram_1kbyte_1rw1r_32x256_8

rm -rf "$out_dir.new"
mkdir -p "$out_dir.new/sram"

# every view of every macro but the withdrawn one
for view in gds lef lib verilog spice maglef; do
  mkdir -p "$out_dir.new/sram/$view"
  for file in "$source_dir/$view"/*; do
    case $(basename "$file") in
      "$withdrawn"*) ;;
      *) cp "$file" "$out_dir.new/sram/$view/" ;;
    esac
  done
done
ls "$out_dir.new/sram/lef" | sed 's/\.lef$//' > "$out_dir.new/sram/macros.txt"

# The address and mask pins carry a 40 ps slew limit that no hd cell meets at ss.
# The constraints set a limit of their own on those pins instead.
lib=$out_dir.new/sram/lib/${macro}_TT_1p8V_25C.lib
sed -i '/^ *max_transition *: *0\.04 *;/d' "$lib"

# The LEF has no antenna figures, so the router could not protect these pins.
lef=$out_dir.new/sram/lef/$macro.lef
awk '{ print } /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' \
  "$source_dir/lef/$macro.lef" > "$lef"

# the copy must hold what was asked of it
inputs=$(grep -c 'DIRECTION INPUT' "$lef")
antennas=$(grep -c 'ANTENNAGATEAREA 0.06 ;' "$lef")
if [ "$inputs" -eq 0 ] || [ "$inputs" -ne "$antennas" ]; then
  echo "setup_kit: $antennas antenna figures for $inputs inputs in $lef" >&2
  exit 1
fi
if grep -q 'max_transition *: *0\.04' "$lib"; then
  echo "setup_kit: the 40 ps slew limit is still in $lib" >&2
  exit 1
fi
if grep -rlq "$withdrawn" "$out_dir.new"; then
  echo "setup_kit: $withdrawn is still named in the copy" >&2
  exit 1
fi

rm -rf "$out_dir"
mv "$out_dir.new" "$out_dir"
