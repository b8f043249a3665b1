# West: segment input from the burst receivers
set core_outside [at_mean_arrival clk_core]
set west_inputs [get_ports {seg_valid seg_sop seg_eop seg_data* seg_chan* seg_empty*}]
set_input_delay {*}$core_outside -max 6.0 $west_inputs
set_input_delay {*}$core_outside -min 0.0 $west_inputs
set_output_delay {*}$core_outside -max 6.0 [get_ports seg_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports seg_ready]
