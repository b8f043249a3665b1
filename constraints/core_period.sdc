# clk_core's functional period: 13.333 ns (75 MHz) for releases 1.0 and 1.1.
# The 90 MHz grade sets CORE_PERIOD_NS to 11.111. The crossing and reset
# bounds, which are one clk_core period, follow it in both modes.
if {[info exists ::env(CORE_PERIOD_NS)]} {
  set core_period $::env(CORE_PERIOD_NS)
} else {
  set core_period 13.333
}
