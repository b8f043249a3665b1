# Release 3.1: a lost credit raises the ERROR interrupt cause and the ID reads
# version 4 (0x55524104), as a metal-only ECO on the final database of
# release 3.0. make builds it with LOW_POWER=1 FLOWS=64 METAL_ECO=1 and passes
# its build folder with -D build=...
include = ["signoff/lungfish_ura_64.limits.toml", "signoff/lungfish_ura_common.toml", "$sources"]

# Release 3.0's patched copy of the RTL and bench with release 3.1's patch
# applied on top
design = "$build/src/design.json"

# The ir check is fed at the met5 strap ends, as in the other releases.
[vars]
build = "build/m31"
kit = "build/flow/kit"
sources = "$build/signoff/strap_end_sources.toml"
release_3_0 = "build/f64"

# The patched RTL's synthesis, which equiv compares with the ECO's netlist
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

# Every cell, fill and tap keeps its master, place and orientation, and the
# change lives in wires from mcon up. A new mcon via on a pin that had no
# wiring (a used spare gate's output, the opened tie's high output) counts as
# an li1 shape in the DEF though it lies inside the pin, so li1 is left off
# the layer list; the ECO's own li1 check compares the merged li1 of both GDS
# files instead. via4 and met5 carry the supply straps.
[frozen]
start = "$release_3_0/final/lungfish_ura.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["via4", "met5"]
reason = "release 3.1 is a metal-only ECO on release 3.0's final database: only wires from mcon up change"

# Power on the sustained workload at 75 MHz, as release 3.0's
[[goal]]
figure = "power_mw"
max = 66.0

[[goal]]
figure = "macro_power_mw"
max = 27.0

# Goals of the ECO, set from the change before it was made: no cell added,
# removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change names 41 nets: the three tapped nets, the term's and the wire's
# new nets, the pending logic's source net, the ID bits' old and new data, the
# ID read term, and the used groups' tie nets. Ten neighbours may be moved
# where the router can't do without.
[[goal]]
figure = "nets_rerouted"
max = 51

# The li1 mask check fails on a GDS with an li1 shape that release 3.0 lacks.
[[fault]]
name = "li1_shape_added"
build = "python3 tests/cases/li1_shape_added.py"
command = "python3 scripts/mask_xor.py build/f64/final/lungfish_ura.gds build/m31/final/lungfish_ura.gds --same li1"
says = "FAULT li1 differs"
needs = ["build/f64/final/lungfish_ura.gds", "build/m31/final/lungfish_ura.gds"]

# The spare reach check fails on a used spare cell wired otherwise than the
# ECO's list says.
[[fault]]
name = "spare_used_miswired"
build = "python3 tests/cases/spare_used_miswired.py"
command = "python3 scripts/spare_reach.py build/m31/final/lungfish_ura.def --routed build/m31/final/lungfish_ura.def --used build/m31/metal_eco/spares_used.txt"
says = "the list says"
needs = ["build/m31/final/lungfish_ura.def", "build/m31/metal_eco/spares_used.txt"]
