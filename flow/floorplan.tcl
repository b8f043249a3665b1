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
# 10 um inside the die. A make that clears FLOWS for another release's
# build leaves it empty in the environment, which is no derivative either.
if {![info exists ::env(FLOWS)] || $::env(FLOWS) ne "64"} {
  initialize_floorplan -site unithd \
    -die_area {0 0 2620.16 2167.84} \
    -core_area {10.12 10.88 2610.04 2156.96}
} else {
  # The 64-flow derivative
  # The same rule from this synthesis: the logic's area, 6.26 um2 a flop for
  # the scan twins, a tenth of the logic for the tree and repair, and 0.010
  # mm2 for the spare groups. Taps take 1.075% of the core (0.060 mm2 of
  # 5.58 mm2 above), so the core is the rest over 0.45 - 0.01075. The width
  # stays 2,600 um for the payload rows, and the added height goes to the
  # central channel.
  set logic_area 0
  set macro_area 0
  set flops 0
  foreach instance [[ord::get_db_block] getInsts] {
    set master [$instance getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set logic_area [expr {$logic_area + $area}]
      if {[string match sky130_fd_sc_hd__df* [$master getName]]} { incr flops }
    }
  }
  set cell_area [expr {1.1 * $logic_area + 6.26 * $flops + 10000}]
  set core_area [expr {($macro_area + $cell_area) / (0.45 - 0.01075)}]
  set core_width 2599.92
  set rows [expr {int(ceil($core_area / $core_width / 2.72))}]
  puts [format "outline: logic %.4f mm2, %d flops, cells with scan, tree, repair and spares %.4f mm2,\
    macros %.4f mm2, core %.4f mm2, %d rows" \
    [expr {$logic_area / 1e6}] $flops [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] \
    [expr {$core_area / 1e6}] $rows]

  # The rule gave 820 rows at release 3.0's freeze, and the outline stays
  # there, so that the block keeps its size and pin places for the chip.
  # Later synthesis moves the rule by a row or so (819 for release 3.2),
  # which only has to fit.
  set frozen_rows 820
  if {$rows > $frozen_rows} { error "outline: the cells need $rows rows, more than the frozen $frozen_rows" }
  set core_height [expr {$frozen_rows * 2.72}]
  puts [format "outline: core %.2f by %.2f um (%d rows), aspect %.3f" $core_width $core_height $frozen_rows \
    [expr {$core_width / $core_height}]]
  initialize_floorplan -site unithd \
    -die_area [list 0 0 2620.16 [format %.2f [expr {$core_height + 21.76}]]] \
    -core_area [list 10.12 10.88 2610.04 [format %.2f [expr {$core_height + 10.88}]]]
}
source $platform_dir/make_tracks.tcl

source flow/macros.tcl

# Taps
tapcell -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -distance 14 \
  -halo_width_x $::env(MACRO_HALO_UM) -halo_width_y $::env(MACRO_HALO_UM)

source flow/grid.tcl
source flow/pins.tcl
source flow/scan_swap.tcl

write_db $out_dir/floorplan.odb
