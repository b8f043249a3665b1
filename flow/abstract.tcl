# Hand-off views of the final layout: LEF abstract and netlists
source flow/kit.tcl
set views_dir $::env(VIEWS_DIR)
set design lungfish_ura

read_db $::env(FINAL_DB)

# LEF abstract
# Each layer that the block uses is blocked over the whole die, and its pins
# lie on top of that blockage. met5 holds only the supply straps, which become
# the pins VPWR and VGND, so its blockage is dropped to let the top's met5 grid
# reach them.
file mkdir $views_dir/work
write_abstract_lef -bloat_occupied_layers $views_dir/work/$design.lef

set source [open $views_dir/work/$design.lef]
set target [open $views_dir/$design.lef w]
set in_blockage 0
set layer ""
while {[gets $source line] >= 0} {
  set words [string trim $line]
  if {$words eq "OBS"} { set in_blockage 1 }
  if {$words eq "END"} { set in_blockage 0 }
  if {$in_blockage} { regexp {^LAYER (\S+) ;$} $words -> layer }
  if {$in_blockage && $layer eq "met5"} continue
  puts $target $line
}
close $source
close $target

# Netlists
# The plain netlist leaves out fill and tap cells, as the flow's own does. The
# one with supply pins keeps the taps, whose wells an LVS run needs, and drops
# only the fill cells, which hold no devices.
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $views_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells {sky130_fd_sc_hd__fill_*} $views_dir/${design}_power.v
