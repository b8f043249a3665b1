# Lungfish-URA at 64 flows with clock gating, six credits and the lost-credit
# ERROR cause, at 75 MHz. make passes its build folder with -D build=...
include = ["signoff/lungfish_ura_64.limits.toml", "signoff/lungfish_ura_common.toml", "$sources"]
design = "design.json"

# The chip's grid reaches each met5 strap only at its west and east ends, so
# the ir check is fed there. make writes these points from the final DEF, and
# runs that judge no routed layout take signoff/no_layout.toml instead.
[vars]
build = "build/flow"
kit = "build/flow/kit"
sources = "$build/signoff/strap_end_sources.toml"

# The layout stages after placement write the final views.
[files]
synth = "$build/synth/lungfish_ura.v"
def = "$build/final/lungfish_ura.def"
gds = "$build/final/lungfish_ura.gds"

# The modes, at the constraints' default clk_core period of 13.333 ns
[[mode]]
name = "func"
sdc = ["constraints/lungfish_ura_func.sdc", "constraints/lungfish_ura_64_spares.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lungfish_ura_shift.sdc", "constraints/lungfish_ura_64_spares.sdc"]

# Power on the sustained workload at 75 MHz
[[goal]]
figure = "power_mw"
max = 66.0

[[goal]]
figure = "macro_power_mw"
max = 27.0

# Faults of the project's own checks (make signoff after the sign-off command).
# needs names the large built files that a fault's copy must carry, since
# the build folder is over 1 GB.

# scan shift simulation: chain trace and shift
[[fault]]
name = "scan_inputs_swapped"
build = "python3 tests/cases/scan_inputs_swapped.py"
command = "make scan-shift"
says = "scan shift: the chain trace failed"
needs = ["build/flow/final/lungfish_ura.v"]

[[fault]]
name = "scan_enable_tied"
build = "python3 tests/cases/scan_enable_tied.py"
command = "make scan-shift"
says = "scan shift: the simulation failed"
needs = ["build/flow/final/lungfish_ura.v"]

[[fault]]
name = "lockup_bypassed"
build = "python3 tests/cases/lockup_bypassed.py"
command = "make scan-shift"
says = "goes from pclk to clk_core without a lockup latch"
needs = ["build/flow/final/lungfish_ura.v"]

# four-state reset check
[[fault]]
name = "reset_tied"
build = "python3 tests/cases/reset_tied.py"
command = "make reset-check"
says = "reset check: X, Z or a wrong level on a control output"
needs = ["build/flow/final/lungfish_ura.v"]

# Floorplan and scan check. Its make target, like the withdrawn-memory
# targets, first rechecks every stage of the flow back to the kit copy, so the
# script runs here as the target runs it.
[[fault]]
name = "macro_moved"
build = "python3 tests/cases/macro_moved.py"
command = "python3 scripts/check_floorplan.py build/flow/place/placed.def"
says = "its E face has used pins and a channel of"
needs = ["build/flow/place/placed.def"]

# withdrawn memory in the placed netlist and the final GDS
[[fault]]
name = "withdrawn_in_netlist"
build = "python3 tests/cases/withdrawn_in_netlist.py"
command = "python3 scripts/check_withdrawn_macro.py build/flow/synth/lungfish_ura.v build/flow/place/placed.v"
says = "placed.v: 1 references to sky130_sram_2kbyte_1rw1r_32x512_8"
needs = ["build/flow/synth/lungfish_ura.v", "build/flow/place/placed.v"]

[[fault]]
name = "withdrawn_in_gds"
build = "python3 tests/cases/withdrawn_in_gds.py"
command = "python3 scripts/check_withdrawn_macro.py build/flow/final/lungfish_ura.v build/flow/final/lungfish_ura.gds"
says = "lungfish_ura.gds: 1 references to sky130_sram_2kbyte_1rw1r_32x512_8"
needs = ["build/flow/final/lungfish_ura.v", "build/flow/final/lungfish_ura.gds"]

# Clock report. It fails only on a clock-path slew limit of the constraints,
# so the fault adds one that the built tree misses. -o and -W hold the flow's
# stages as built and rerun the report alone.
[[fault]]
name = "clock_slew_limit"
patch = "tests/cases/clock_slew_limit.patch"
command = "make -o build/flow/signatures/clocks.sha -W build/flow/signatures/clocks.sha LAYOUT_THREADS=4 clock-report"
says = "clock pins over the slew limit in mode func at ss_100C_1v60"
needs = [
  "build/flow/final/lungfish_ura.odb",
  "build/flow/final/lungfish_ura.def",
  "build/flow/final/lungfish_ura.v",
  "build/flow/final/lungfish_ura_ss_100C_1v60.spef",
  "build/flow/final/lungfish_ura_tt_025C_1v80.spef",
  "build/flow/final/lungfish_ura_ff_n40C_1v95.spef",
]

# Hand-off views: each view's own check against a damaged copy of the view
[[fault]]
name = "views_lef_pin_layer"
build = "sh tests/cases/lef_pin_layer.sh"
command = "make views-check-lef"
says = "pin seg_valid: layer met2 in the LEF, met3 in the DEF"
needs = ["build/flow/final/lungfish_ura.def"]

[[fault]]
name = "views_liberty_slow_fast_view"
build = "sh tests/cases/liberty_slow_fast_view.sh"
command = "make views-check-liberty"
says = "12 of 12 figures off static timing"
needs = [
  "build/flow/final/lungfish_ura.odb",
  "build/flow/final/lungfish_ura.def",
  "build/flow/final/lungfish_ura.v",
  "build/flow/final/lungfish_ura_ss_100C_1v60.spef",
  "build/flow/final/lungfish_ura_tt_025C_1v80.spef",
  "build/flow/final/lungfish_ura_ff_n40C_1v95.spef",
]

[[fault]]
name = "views_sdc_no_setup_uncertainty"
build = "sh tests/cases/sdc_no_setup_uncertainty.sh"
command = "make views-check-sdc"
says = "3 of 6 scenes differ from the flow's constraints"
needs = [
  "build/flow/final/lungfish_ura.odb",
  "build/flow/final/lungfish_ura.def",
  "build/flow/final/lungfish_ura.v",
  "build/flow/final/lungfish_ura_ss_100C_1v60.spef",
  "build/flow/final/lungfish_ura_tt_025C_1v80.spef",
  "build/flow/final/lungfish_ura_ff_n40C_1v95.spef",
]

[[fault]]
name = "views_gds_withdrawn_memory"
build = "python3 tests/cases/gds_withdrawn_memory.py"
command = "make views-check-gds"
says = "cells of the withdrawn memory"
needs = ["build/flow/views/lungfish_ura.gds", "build/flow/final/lungfish_ura.def"]

# Feed points of the ir check, written from the final DEF
[[fault]]
name = "strap_ends_missing"
build = "python3 tests/cases/strap_ends_missing.py"
command = "python3 scripts/strap_end_sources.py build/flow/final/lungfish_ura.def build/flow/signoff/strap_end_sources.toml"
says = "supply net VPWR has"
needs = ["build/flow/final/lungfish_ura.def"]
