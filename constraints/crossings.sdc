# Crossings between clk_core and pclk
# Every crossing goes through a two-flop synchronizer or is data held stable
# behind one (SAID and block size copies, the gap and hold settings, the
# counter word). The bound keeps such data within one period of the receiving
# clock, so it has settled before a synchronized qualifier lets it be used.

# Held data and synchronizer inputs from the register file settle within one clk_core period.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core] $core_period
# The synchronizers resolve the pclk-to-clk_core crossings, so hold is not checked there.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# The counter word and the status synchronizer inputs settle within one pclk period.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk] 20.0
# The synchronizers resolve the clk_core-to-pclk crossings, so hold is not checked there.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
