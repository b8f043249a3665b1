#!/bin/sh
# deliberate test bug: the LEF abstract puts seg_valid's pin on met2, though the layout has it on met3
set -e
lef=build/flow/views/lungfish_ura.lef
awk '/^  PIN seg_valid$/ { inside = 1 } inside && /^ *LAYER met3 ;/ { sub(/met3/, "met2"); inside = 0 } { print }' $lef > $lef.new
mv $lef.new $lef
grep -A12 '^  PIN seg_valid$' $lef | grep -q '^ *LAYER met2 ;'
