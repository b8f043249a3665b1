# Release 1.2: release 1.1's function (six credits, ID 0x55524102) at 75 MHz
# with clock gates at the memory ports and on the register groups of the
# units that had none, laid out afresh on release 1.0's outline, pin order
# and macro placement. make builds it with LOW_POWER=1 and passes its build
# folder with -D build=...
include = ["signoff/lungfish_ura.limits.toml", "signoff/lungfish_ura_common.toml", "$sources"]

# Release 1.1's patched copy of the RTL and bench with the clock gates of
# release 1.2 applied on top; the bench and its models are release 1.1's.
design = "$build/src/design.json"

# The ir check is fed at the met5 strap ends, as in the other releases.
[vars]
build = "build/lp"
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
sdc = ["constraints/lungfish_ura_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lungfish_ura_shift.sdc"]

# Power on the sustained workload at 75 MHz, as signed off. Release 1.1
# gave 92.7 mW, 49.9 of it in the memories.
[[goal]]
figure = "power_mw"
max = 66.0

[[goal]]
figure = "macro_power_mw"
max = 27.0

# Release 1.2 keeps release 1.0's ports, pin shapes, pin order and outline.
# Its cells are placed afresh, so placement is not kept.
[frozen]
start = "$release_1_0/final/lungfish_ura.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is laid out afresh on release 1.0's outline and pins"
