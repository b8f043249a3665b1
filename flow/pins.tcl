# Pins by side
# West: segment input at the middle, clock and reset beside it. East: block
# output at the middle. South: APB, interrupt, pclk, presetn and scan, under
# the west band. Horizontal pins on met3, upright on met2.

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

set die [[ord::get_db_block] getDieArea]
set die_height [ord::dbu_to_microns [$die dy]]
set middle [expr {$die_height / 2}]

set west [port_names {clk_core rst_core_n seg_*}]
set_io_pin_constraint -pin_names $west -region left:[expr {$middle - 120}]-[expr {$middle + 120}]
set_io_pin_constraint -group -order -pin_names $west

set east [port_names blk_*]
set_io_pin_constraint -pin_names $east -region right:[expr {$middle - 320}]-[expr {$middle + 320}]
set_io_pin_constraint -group -order -pin_names $east

set south [port_names {apb_* irq pclk presetn scan_* test_mode}]
set_io_pin_constraint -pin_names $south -region bottom:20-440
set_io_pin_constraint -group -order -pin_names $south

place_pins -hor_layers met3 -ver_layers met2 -min_distance 2
