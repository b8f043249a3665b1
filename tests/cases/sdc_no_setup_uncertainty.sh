#!/bin/sh
# deliberate test bug: the hand-off constraints of the functional mode lose their setup uncertainty
set -e
sdc=build/flow/views/lungfish_ura_func.sdc
grep -v '^set_clock_uncertainty -setup' $sdc > $sdc.new
mv $sdc.new $sdc
