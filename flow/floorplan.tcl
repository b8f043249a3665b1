# Floorplan stage
source flow/kit.tcl
set out_dir $::env(FLOW_OUT)

read_layers
read_timing_views
read_verilog $::env(NETLIST)
link_design lungfish_ura
read_constraints constraints/lungfish_ura_func.sdc

# Outline
# The payload rows set the width: four banks of 479.78 um with three 60 um
# channels, 60 um clear of the east edge, take 2,159 um. A west band of 440 um
# for the intake and tracker makes the core 2,600 um wide.
# At FLOWS = 48 synthesis gives 0.430 mm2 of cells (11,278 flops) beside
# 1.907 mm2 of macros. Scan twins add 6.26 um2 a flop (0.071 mm2), taps about
# 0.060 mm2, and the clock tree and repair about a tenth of the logic (0.043
# mm2), so 0.604 mm2 of cells. At 45% the core is (1.907 + 0.604) / 0.45 =
# 5.58 mm2, which is 2,146 um tall at 2,600 um wide (aspect 1.21). Core and die
# are whole sites (0.46 um) and rows (2.72 um), 5,652 sites by 789 rows, about
# 10 um inside the die.
initialize_floorplan -site unithd \
  -die_area {0 0 2620.16 2167.84} \
  -core_area {10.12 10.88 2610.04 2156.96}
source $platform_dir/make_tracks.tcl

source flow/macros.tcl

# Taps
tapcell -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -distance 14 \
  -halo_width_x $::env(MACRO_HALO_UM) -halo_width_y $::env(MACRO_HALO_UM)

source flow/grid.tcl
source flow/pins.tcl
source flow/scan_swap.tcl

write_db $out_dir/floorplan.odb
