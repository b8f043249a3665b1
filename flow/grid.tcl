# Power grid
# met1 rails under the rows, met4 straps upright and met5 straps across the
# whole core, met5 also over the memories. The met5 straps are the block's
# supply pins. The memories' vccd1 and vssd1 rings (met4 upright, met3 across)
# are joined to the met5 straps by a macro grid.

add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power VPWR -ground VGND

define_pdn_grid -name core_grid -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 1.60 -pitch 27.20 -offset 13.60
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

define_pdn_grid -name memory_grid -macro -cells $sram -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid memory_grid -layers {met4 met5}

pdngen
