#!/bin/sh
# deliberate test bug: the fast timing model carries the slow corner's arcs, as when it is written with both corners loaded
set -e
views=build/flow/views
sed 's/lungfish_ura_ss_100C_1v60/lungfish_ura_ff_n40C_1v95/' $views/lungfish_ura_ss_100C_1v60.lib > $views/lungfish_ura_ff_n40C_1v95.lib
