# East: blocks to the decryption pipeline and its credit return
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 8.7 [get_ports blk_credit]
set_input_delay {*}$core_outside -min 0.0 [get_ports blk_credit]
set east_outputs [get_ports {blk_valid blk_first blk_last blk_abort blk_clear blk_data* blk_flow* blk_keyseq* blk_bytes*}]
set_output_delay {*}$core_outside -max 8.7 $east_outputs
set_output_delay {*}$core_outside -min 0.0 $east_outputs
