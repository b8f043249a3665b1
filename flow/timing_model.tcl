# Liberty timing model of the functional mode at one corner
source flow/kit.tcl
set corner $::env(CORNER)
set final $::env(FINAL)
set views_dir $::env(VIEWS_DIR)
set design lungfish_ura

# Only this corner's library is loaded. With several, the model writer gives
# every corner the slow clock-to-output.
read_db $final.odb
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $kit_dir/sram/lib/${sram}_TT_1p8V_25C.lib
read_spef ${final}_$corner.spef

# The model writer counts a clock port's driving cell into every arc, so the
# hand-off constraints are read without the clock ports' driving cells. The
# clocks then arrive ideal at the ports, and the top adds its own tree.
file mkdir $views_dir/work
set source [open $views_dir/${design}_func.sdc]
set target [open $views_dir/work/model_$corner.sdc w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[regexp {^set_driving_cell .*\[get_ports \{(clk_core|pclk)\}\]$} $line]} {
    incr dropped
    continue
  }
  puts $target $line
}
close $source
close $target
if {$dropped != 2} { error "timing model: $dropped clock driving cells found, 2 expected" }
read_constraints $views_dir/work/model_$corner.sdc

write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
