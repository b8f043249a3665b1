# Scan ports and the functional ports while shifting
# The tester strobes every port on the shift clock, so each port gets a
# quarter of the 40 ns period on each side.
set shift_outside [at_mean_arrival clk_core]
set shift_inputs [get_ports {scan_in* seg_valid seg_sop seg_eop seg_data* seg_chan* seg_empty* blk_credit}]
set_input_delay {*}$shift_outside -max 10.0 $shift_inputs
set_input_delay {*}$shift_outside -min 0.0 $shift_inputs
set shift_outputs [get_ports {scan_out* seg_ready blk_valid blk_first blk_last blk_abort blk_clear blk_data* blk_flow* blk_keyseq* blk_bytes*}]
set_output_delay {*}$shift_outside -max 10.0 $shift_outputs
set_output_delay {*}$shift_outside -min 0.0 $shift_outputs

set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs
