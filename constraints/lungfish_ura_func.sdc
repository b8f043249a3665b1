# Functional mode

# clocks
source constraints/core_period.sdc
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The scan flops and clock gates take their functional inputs in this mode.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers drive the resets in this mode.
set_case_analysis 0 [get_ports test_mode]

source constraints/environment.sdc

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
source constraints/west.sdc
source constraints/east.sdc
source constraints/south.sdc

source constraints/crossings.sdc
source constraints/resets.sdc

# Scan ports
# They carry no data while scan_en is low, but the chains still run from
# scan_in to scan_out through the scan flops. They get the west budget so
# that every endpoint keeps a constraint.
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 6.0 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 6.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
