# Release 2.0: the 90 MHz grade of release 1.1 (six credits, ID 0x55524102),
# synthesized and laid out afresh with clk_core at 11.111 ns on release 1.0's
# outline, pin order and macro placement. make builds it with GRADE=90mhz and
# passes its build folder with -D build=...
include = ["signoff/lungfish_ura.limits.toml", "signoff/lungfish_ura_common.toml", "$sources"]

# The grade's design description: release 1.1's patched copy of the RTL and
# bench, with clk_core at 11.111 ns, so that every bench run, the gate-level
# runs and the power workload run at 90 MHz against pclk at 50 MHz.
design = "$build/src/design.json"

# The ir check is fed at the met5 strap ends, as in releases 1.0 and 1.1.
[vars]
build = "build/g90"
kit = "build/flow/kit"
sources = "$build/signoff/strap_end_sources.toml"
release_1_0 = "build/flow"

[files]
synth = "$build/synth/lungfish_ura.v"
def = "$build/final/lungfish_ura.def"
gds = "$build/final/lungfish_ura.gds"

# The constraints at the grade's period; the crossing and reset bounds follow it.
[[mode]]
name = "func"
sdc = ["constraints/lungfish_ura_func.sdc"]
vars = { CORE_PERIOD_NS = "11.111" }

[[mode]]
name = "shift"
sdc = ["constraints/lungfish_ura_shift.sdc"]
vars = { CORE_PERIOD_NS = "11.111" }

# clk_core, the first clock, at 90 MHz
[[goal]]
figure = "period_ns"
max = 11.111

# The grade keeps release 1.0's ports, pin shapes, pin order and outline.
# Its cells are placed afresh, so placement is not kept.
[frozen]
start = "$release_1_0/final/lungfish_ura.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 90 MHz grade is laid out afresh on release 1.0's outline and pins"
