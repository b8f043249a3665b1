# Hand-off constraints of one mode, as plain SDC written by the timer
source flow/kit.tcl
set mode $::env(MODE)
set final $::env(FINAL)
set views_dir $::env(VIEWS_DIR)
set design lungfish_ura
set all_corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

read_db $final.odb
foreach corner $all_corners {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
}
read_liberty $kit_dir/sram/lib/${sram}_TT_1p8V_25C.lib

# One scene for each corner
set_mode $mode
foreach corner $all_corners {
  define_scene $corner -mode $mode -liberty [list sky130_fd_sc_hd__$corner ${sram}_TT_1p8V_25C_lib]
}
foreach corner $all_corners {
  read_spef -corner $corner ${final}_$corner.spef
}

# The port budgets name the register nearest the tree's mean arrival as
# reference pin. With all three corners loaded it is the one nearest at every
# corner, so one file serves them all.
set ::clock_tree_built 1
read_constraints constraints/${design}_$mode.sdc

file mkdir $views_dir/work
write_sdc -digits 6 $views_dir/work/${design}_$mode.sdc

# Driving cells name the first library read. The name is dropped, so that the
# file reads with any one corner loaded.
set source [open $views_dir/work/${design}_$mode.sdc]
set target [open $views_dir/${design}_$mode.sdc w]
puts $target "# Constraints of the $mode mode, written by the timer from constraints/${design}_$mode.sdc on the final layout"
while {[gets $source line] >= 0} {
  if {[regexp {^# (generated-by|libraries):} $line]} continue
  regsub {^(set_driving_cell) -library \S+ } $line {\1 } line
  puts $target $line
}
close $source
close $target
