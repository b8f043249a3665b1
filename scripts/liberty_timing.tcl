# Static timing of named west and east ports at one corner, the reference for the Liberty model
foreach name {FINAL CORNER SDC REPORT KIT_DIR} {
  if {![info exists ::env($name)]} { error "liberty_timing: $name is not set" }
}
set corner $::env(CORNER)
set sram sky130_sram_1kbyte_1rw1r_32x256_8
set inputs {seg_data[0] seg_valid blk_credit}
set outputs {seg_ready blk_valid blk_data[127]}
set data_slew 0.1
set output_load 0.02

read_db $::env(FINAL).odb
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(KIT_DIR)/sram/lib/${sram}_TT_1p8V_25C.lib
read_spef $::env(FINAL)_$corner.spef

# Reference constraints
# The hand-off constraints without port delays, driving cells and loads,
# since the model's arcs start and end at the ports and take the port's slew
# and load as indexes.
# Clock uncertainty is left to the top as well.
set reference [file rootname $::env(REPORT)].sdc
set source [open $::env(SDC)]
set target [open $reference w]
while {[gets $source line] >= 0} {
  if {[regexp {^set_(driving_cell|input_delay|output_delay|load) } $line]} continue
  puts $target $line
}
close $source
close $target
read_sdc $reference
set_clock_uncertainty 0 [all_clocks]
foreach port $inputs {
  set_input_delay 0 -clock clk_core [get_ports $port]
  set_input_transition $data_slew [get_ports $port]
}
foreach port $outputs {
  set_output_delay 0 -clock clk_core [get_ports $port]
  set_load $output_load [get_ports $port]
}

set report [open $::env(REPORT) w]
set period [get_property [get_clocks clk_core] period]
set clock_slew [get_property [get_ports clk_core] slew_max_rise]

# Setup
# The model keeps the derates in its checks, which the top cannot derate, so
# setup is read with the derates on.
foreach port $inputs {
  foreach edge {rise fall} {
    set path [find_timing_paths -${edge}_from [get_ports $port] -path_delay max]
    if {![llength $path]} { error "liberty_timing: no path from $port ($edge)" }
    set setup [expr {$period - [get_property $path slack]}]
    puts $report [format "setup %s %s %.5f clock_slew %.5f data_slew %.5f" $port $edge $setup $clock_slew $data_slew]
  }
}

# Clock to output
# The model leaves the derates out of its delay arcs, which the top's own
# derate then scales, so clock-to-output is read without them.
unset_timing_derate
foreach port $outputs {
  foreach edge {rise fall} {
    set path [find_timing_paths -${edge}_to [get_ports $port] -path_delay max]
    if {![llength $path]} { error "liberty_timing: no path to $port ($edge)" }
    puts $report [format "clock_to_output %s %s %.5f clock_slew %.5f load %.5f" $port $edge \
      [get_property $path arrival] $clock_slew $output_load]
  }
}
close $report
