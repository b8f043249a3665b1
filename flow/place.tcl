# Placement stage
source flow/kit.tcl
set out_dir $::env(FLOW_OUT)

read_db $::env(FLOORPLAN_DB)
read_timing_views
read_constraints constraints/lungfish_ura_func.sdc
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Global placement
# Cells fill each bin to at most 60%, which routes on met1 to met4; the rest
# of the core stays empty rather than spreading every unit thin.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -density 0.60
if {[info exists ::env(LOW_POWER)] && $::env(LOW_POWER) eq "1"} { source flow/memory_gates.tcl }
if {[info exists ::env(ROW_GATE_SPLIT)] && $::env(ROW_GATE_SPLIT) eq "1"} { source flow/row_gate_split.tcl }
if {[info exists ::env(FLOWS)] && $::env(FLOWS) eq "64"} { source flow/spares.tcl }

source flow/scan_stitch.tcl

# Repair and legalization
# scan_en is held by case analysis in this mode, so repair_design only buffers
# it with -case_ports.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose

write_db $out_dir/place.odb
write_def $out_dir/placed.def
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $out_dir/placed.v
