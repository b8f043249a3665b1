# Macro placement
# Every face of these memories carries a used pin (port 1 north and east,
# port 0 south and west), so each one faces a channel of at least 60 um.
# Places are worked out from the core box: x on whole sites (0.46 um), and
# each top edge 0.8 um above a multiple of 6.9 um, where these memories routed.

set banks {}
set descriptor {}
set residual {}
foreach instance [macro_instances] {
  set name [$instance getName]
  if {[string match u_payload* $name]} {
    if {![regexp {(\d+)\\?\]} $name -> index]} {
      error "macros: no bank number in $name"
    }
    lappend banks [list $index $instance]
  } elseif {[string match u_descriptors* $name]} {
    lappend descriptor $instance
  } else {
    lappend residual $instance
  }
}
if {[llength $banks] != 8 || [llength $descriptor] != 1 || [llength $residual] != 1} {
  error "macros: expected 8 payload banks, 1 descriptor and 1 residual memory, found\
    [llength $banks], [llength $descriptor] and [llength $residual]"
}
set banks [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }]

set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set memory_width 479.78
set memory_height 397.5
set site 0.46

proc sites_below {x} {
  global site
  format %.2f [expr {floor($x / $site + 1e-6) * $site}]
}

# bottom edge of a memory whose top edge is the 6.9 um step nearest to top
proc bottom_for_top {top direction} {
  global memory_height
  set step [expr {($top - 0.8) / 6.9}]
  set step [expr {$direction eq "up" ? ceil($step - 1e-6) : floor($step + 1e-6)}]
  format %.2f [expr {$step * 6.9 + 0.8 - $memory_height}]
}

# Payload banks
# Columns repeat every 540.04 um (a bank and a 60.26 um channel, in whole
# sites), the last one 60 um or more inside the east edge. The north row is
# mirrored and the south row upright, so port 1 (dout1, clk1) of every bank
# faces the central channel, about 1,300 um tall. Port 0 faces outer channels
# of at least 65 um
# along the north and south edges, where the write bus runs.
set east_column [sites_below [expr {$core_right - 60 - $memory_width}]]
set columns [lmap step {3 2 1 0} { format %.2f [expr {$east_column - $step * 540.04}] }]
set south_y [bottom_for_top [expr {$core_bottom + 65 + $memory_height}] up]
set north_y [bottom_for_top [expr {$core_top - 65}] down]
foreach bank $banks column [concat $columns $columns] row {north north north north south south south south} {
  if {$row eq "north"} {
    place_macro -macro_name [$bank getName] -location [list $column $north_y] -orientation MX -exact
  } else {
    place_macro -macro_name [$bank getName] -location [list $column $south_y] -orientation R0 -exact
  }
}

# Descriptor and residual memories in the middle of the central channel
# The descriptor memory stands at its west end, beside the reader queue, with
# port 0 on its west face towards the tracker. The residual memory stands
# 200 um east of the third column, east of the bank mux (which sits at the
# centre of the eight dout1 edges, about 240 um east of the middle of the
# rows), with the aligner between the two.
set channel_middle [expr {($south_y + $memory_height + $north_y) / 2}]
set middle_y [bottom_for_top [expr {$channel_middle + $memory_height / 2}] down]
place_macro -macro_name [[lindex $descriptor 0] getName] -location [list [lindex $columns 0] $middle_y] -orientation R0 -exact
set residual_x [sites_below [expr {[lindex $columns 2] + 200}]]
place_macro -macro_name [[lindex $residual 0] getName] -location [list $residual_x $middle_y] -orientation R0 -exact

foreach instance [macro_instances] {
  $instance setPlacementStatus FIRM
}
puts "macros: columns $columns, rows at $south_y and $north_y, middle at $middle_y"
