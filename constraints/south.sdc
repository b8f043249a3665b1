# South: APB register file and interrupt
set apb_outside [at_mean_arrival pclk]
set south_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -max 10.0 $south_inputs
set_input_delay {*}$apb_outside -min 0.0 $south_inputs
set south_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_output_delay {*}$apb_outside -max 10.0 $south_outputs
set_output_delay {*}$apb_outside -min 0.0 $south_outputs
