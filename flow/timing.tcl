# Timing after placement at ss_100C_1v60: scan flops, clock gates, ideal clocks
source flow/kit.tcl
set out_dir $::env(FLOW_OUT)

read_db $::env(PLACE_DB)
read_timing_views
read_constraints constraints/lungfish_ura_func.sdc
estimate_parasitics -placement

set summary [open $out_dir/summary.txt w]
puts $summary "worst_setup_slack_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "worst_hold_slack_ns [format %.3f [sta::worst_slack -min]]"

# Payload read: dout1 of each bank, through the bank mux, into its register
set memories [get_cells -hierarchical -filter "ref_name == $sram"]
set banks [lmap cell $memories { expr {[string match u_payload* [get_full_name $cell]] ? $cell : [continue]} }]
set read_data [get_pins -of_objects $banks -filter "direction == output"]
set read_path [find_timing_paths -through $read_data -path_delay max -group_path_count 1]
puts $summary "payload_read_slack_ns [format %.3f [get_property [lindex $read_path 0] slack]]"
close $summary

with_output_to_variable report {
  puts "== summary"
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min

  puts "\n== worst paths by group"
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3

  puts "\n== payload read path (dout1, bank mux, register)"
  report_checks -through $read_data -path_delay max -fields {slew cap fanout} -digits 3

  puts "\n== limits"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set file [open $out_dir/timing.rpt w]
puts $file $report
close $file

set file [open $out_dir/summary.txt]
puts [read $file]
close $file
