# Routing stage
source flow/kit.tcl
set out_dir $::env(FLOW_OUT)

read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_scenes
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Global routing
# The block uses about an eighth of the tracks on met1 to met4 and crowds
# only at the corners of the middle memories, where two faces of port pins
# meet. With 20% to 50% of met1 and 5% to 30% of the layers above kept back,
# 3 to 272 gcell edges came out over. Only met1 keeps 10% back, for the
# access to the cells' pins, which the global router does not see.
set_global_routing_layer_adjustment met1 0.1
set_global_routing_layer_adjustment met2 0.0
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
global_route -congestion_report_file $out_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_scenes "global route"

# Repair on the global routes
# Long nets came out slower once routed than the placement estimate said,
# so slew and load are repaired again on the routes, with a margin, the
# scan enable's tree too: routed, one of its branches reached 3.3 ns of slew
# at ss behind a clkbuf_1. Hold keeps 50 ps for the extracted wires, and
# only the ends under that are padded: padding every end near it took 800
# buffers for 20 ends.
global_route -start_incremental
if {[info exists ::env(FLOWS)] && $::env(FLOWS) eq "64"} { source flow/global_branches.tcl }
repair_design_with_test_nets -slew_margin 15 -cap_margin 15
repair_timing -setup -hold -setup_margin 0.1 -hold_margin 0.05 {*}[hold_repair_scope]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes "repaired global route"
if {[info exists ::env(FLOWS)] && $::env(FLOWS) eq "64"} { report_branch_gaps "after the repair on the global routes" }

# Antennas
# The margin of 30% covers what the detailed routes add over the global ones.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_antennas

# The derivative's memory skews are checked on these routes before the
# detailed routing (make memory-skew-global), so its
# estimates are written out, one file a scene.
if {[info exists ::env(FLOWS)] && $::env(FLOWS) eq "64"} {
  estimate_parasitics -global_routing -spef_file $out_dir/global_route.spef
}
write_db $out_dir/global_route.odb

# Detailed routing
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

write_db $out_dir/route.odb
