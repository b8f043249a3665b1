# Release 3.0, the 64-flow derivative: release 1.2's function and clock
# gating (six credits, 75 MHz) with FLOWS at 64 and ID 0x55524103, laid out
# afresh on an outline of its own with spare cells. make builds it with
# LOW_POWER=1 FLOWS=64 and passes its build folder with -D build=...
include = ["signoff/lungfish_ura_64.limits.toml", "signoff/lungfish_ura_common.toml", "$sources"]

# Release 1.2's patched copy of the RTL and bench with the derivative's patch
# applied on top; the bench follows the package's FLOWS.
design = "$build/src/design.json"

# The ir check is fed at the met5 strap ends, as in the other releases.
[vars]
build = "build/f64"
kit = "build/flow/kit"
sources = "$build/signoff/strap_end_sources.toml"
release_1_0 = "build/flow"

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

# Power on the sustained workload at 75 MHz, as release 1.2's
[[goal]]
figure = "power_mw"
max = 66.0

[[goal]]
figure = "macro_power_mw"
max = 27.0

# Release 3.0 keeps release 1.0's ports and their edges and order. Its
# outline is its own, so pin shapes and places move along the new edges.
[frozen]
start = "$release_1_0/final/lungfish_ura.def"
keep = ["ports", "pin_order"]
reason = "release 3.0 is laid out afresh on a taller outline with release 1.0's ports, sides and pin order"
