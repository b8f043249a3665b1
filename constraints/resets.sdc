# Asynchronous resets
# Each reset is asserted asynchronously and released through ura_reset_sync in
# its own domain, so only its wire to the synchronizers needs a bound.

# rst_core_n reaches the clk_core reset synchronizer within one clk_core period.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $core_period
# The release is synchronized in the clk_core domain, so the raw reset has no hold check.
set_false_path -hold -from [get_ports rst_core_n]

# presetn reaches the pclk reset synchronizer within one pclk period.
set_max_delay -ignore_clock_latency -from [get_ports presetn] 20.0
# The release is synchronized in the pclk domain, so the raw reset has no hold check.
set_false_path -hold -from [get_ports presetn]
