# Release 1.1: six credits at the east interface and version 2 of the ID
# register, as an ECO on the routed database of release 1.0. make builds it
# with ECO=1 and passes its build folder with -D build=...
include = ["signoff/lungfish_ura.limits.toml", "signoff/lungfish_ura_common.toml", "$sources"]
design = "$build/src/design.json"

# The ir check is fed at the met5 strap ends, as in release 1.0.
[vars]
build = "build/eco"
kit = "build/flow/kit"
sources = "$build/signoff/strap_end_sources.toml"
release_1_0 = "build/flow"

# The patched RTL's synthesis, which equiv compares with the ECO's netlist
[files]
synth = "$build/synth/lungfish_ura.v"
def = "$build/final/lungfish_ura.def"
gds = "$build/final/lungfish_ura.gds"

# The modes, at the constraints' default clk_core period of 13.333 ns
[[mode]]
name = "func"
sdc = ["constraints/lungfish_ura_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lungfish_ura_shift.sdc"]

[frozen]
start = "$release_1_0/final/lungfish_ura.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # credit count flops whose reset value changes: bits 1 and 2 from reset to set type, bit 3 from set to reset type
  "u_east.credits\\[1\\]$_DFFE_PP0P_",
  "u_east.credits\\[1\\]$_DFFE_PP1P_",
  "u_east.credits\\[2\\]$_DFFE_PP0P_",
  "u_east.credits\\[2\\]$_DFFE_PP1P_",
  "u_east.credits\\[3\\]$_DFFE_PP1P_",
  "u_east.credits\\[3\\]$_DFFE_PP0P_",
]
reason = "the credit count's reset value and ceiling go from 8 to 6, and the ID register's version from 1 to 2"

# Targets of the ECO, set from the gate change: one compare gate and two
# read data gates are new, three flops change type, and those cells' pins
# touch 21 nets. The router also reroutes neighbours where its new wires
# leave markers: 4 in the first trial, which the last goal allows for.
[[goal]]
figure = "cells_added"
max = 6

[[goal]]
figure = "cells_removed"
max = 3

[[goal]]
figure = "nets_rerouted"
max = 25

# The patched copy of the RTL and bench is made afresh from release 1.0's
# files, and a patch that no longer applies stops it.
[[fault]]
name = "eco_patch_stale"
patch = "tests/cases/eco_patch_stale.patch"
command = "make eco-source"
says = "does not apply to the copy"

# The ECO stage stops on a start database whose credit flops are not of the
# types it swaps. The copy carries release 1.0's stage outputs beside their
# signatures, so make first brings release 1.0 up to date from the sources
# as they stand, and only the damaged start database is new to the ECO.
[[fault]]
name = "eco_credit_flop_type"
build = "make --no-print-directory layout-case CASE=tests/cases/credit_flop_swapped.tcl"
command = "make --no-print-directory ECO=1 LAYOUT_THREADS=4 build/eco/route/route.odb"
says = "is a sky130_fd_sc_hd__sdfstp_1, not a sky130_fd_sc_hd__sdfrtp_1"
needs = ["build/flow/synth/lungfish_ura.v", "build/flow/floorplan/floorplan.odb", "build/flow/place/place.odb",
  "build/flow/place/placed.def", "build/flow/place/placed.v", "build/flow/cts/cts.odb", "build/flow/route/route.odb",
  "build/flow/final/lungfish_ura.odb", "build/flow/final/lungfish_ura.def", "build/flow/final/lungfish_ura.v",
  "build/flow/final/lungfish_ura_ss_100C_1v60.spef", "build/flow/final/lungfish_ura_tt_025C_1v80.spef",
  "build/flow/final/lungfish_ura_ff_n40C_1v95.spef"]
