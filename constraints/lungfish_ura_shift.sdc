# Scan shift mode

# clocks
# The tester drives both clocks from one 25 MHz source, so they are timed as
# one domain here and the lockup latches between them get setup and hold.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The tester holds scan_en high while shifting, so every flop takes SCD.
set_case_analysis 1 [get_ports scan_en]
# test_mode holds the synchronized resets inactive while shifting.
set_case_analysis 1 [get_ports test_mode]

source constraints/environment.sdc
source constraints/core_period.sdc

source /opt/signoff/sdc.tcl
source constraints/scan.sdc
source constraints/resets.sdc
