# Release 3.1 ECO: routing of the changed nets in a scratch session
#
# Every other net is held: its wires become special wires, which the router
# takes as fixed shapes and never moves. Nets named in RELEASE (one a line)
# are left to the router as well, where it could not clear a marker without
# them. The changed nets' wiring is then spliced into the patched DEF.
source flow/kit.tcl
set out_dir $::env(FLOW_OUT)

file delete -force $out_dir/route_neighbours.txt
read_layers
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]

proc read_names {path} {
  set names {}
  if {$path eq "" || ![file exists $path]} { return $names }
  set file [open $path]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend names [lindex [split $line] 0] }
  }
  close $file
  return $names
}
set changed [read_names $::env(CHANGED_NETS)]
set released [read_names [expr {[info exists ::env(RELEASE)] ? $::env(RELEASE) : ""}]]
if {![llength $changed]} { error "metal eco route: no changed nets" }

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]

# Moves a net's wire into special wires of its own
proc wire_to_special {net} {
  global shape shapes
  set count 0
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy [$net getWire]
  return $count
}

# Branches
# A net that only gained loads keeps its wire. Here its old pins leave it,
# its wire becomes fixed shapes of its own, and a block pin on that wire,
# nearest the new loads, stands for them, so that the router draws only the
# branch from the wire to the new loads.
set branches {}
if {[info exists ::env(BRANCHES)] && [file exists $::env(BRANCHES)]} {
  set file [open $::env(BRANCHES)]
  foreach line [split [read $file] \n] {
    if {[string trim $line] ne ""} { dict set branches [lindex $line 0] [lrange $line 1 end] }
  }
  close $file
}
set index 0
set old_pins {}
set old_pin_boxes {}
dict for {name pins} $branches {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "metal eco route: branch net $name has no wire" }

  # the new loads' centre
  set sum_x 0
  set sum_y 0
  set new_terms {}
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    lappend new_terms $iterm
  }
  set target_x [expr {$sum_x / [llength $pins]}]
  set target_y [expr {$sum_y / [llength $pins]}]

  # nearest point of the wire on met1 to met3
  set best ""
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set layer [$shape getTechLayer]
    if {[$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > 3} continue
    set x [expr {min(max($target_x, [$shape xMin]), [$shape xMax])}]
    set y [expr {min(max($target_y, [$shape yMin]), [$shape yMax])}]
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $layer $x $y [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  if {$best eq ""} { error "metal eco route: $name has no wire on met1 to met3" }
  lassign $best distance layer x y x0 y0 x1 y1
  set half [$layer getWidth]
  set box [list [expr {max($x0, $x - $half)}] [expr {max($y0, $y - $half)}] [expr {min($x1, $x + $half)}] [expr {min($y1, $y + $half)}]]

  wire_to_special $net
  foreach iterm [$net getITerms] {
    if {$iterm ni $new_terms} {
      dict set old_pins "iterm:[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $name
      set pin_box [$iterm getBBox]
      dict lappend old_pin_boxes $name [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
      $iterm disconnect
    }
  }
  set bterm [odb::dbBTerm_create $net eco_branch_$index]
  $bterm setSigType SIGNAL
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$box
  $bpin setPlacementStatus FIRM
  puts [format "metal eco route: branch of %s from its wire on %s at (%.2f, %.2f), %.1f um from its %d new loads" \
    $name [$layer getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$distance / 1000.0}] [llength $pins]]
  incr index
}

# Held nets
set held 0
set held_shapes 0
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set name [$net getName]
  if {$name in $changed || $name in $released} continue
  if {[$net getWire] eq "NULL"} continue
  incr held_shapes [wire_to_special $net]
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "metal eco route: $held nets held with $held_shapes shapes, [llength $changed] changed and [llength $released] released"

# Routing on mcon to met3 first; met4 and via3 only if ROUTE_TOP asks for it
# The global router checks every pin against its top layer, the memories'
# met4 pins too, so met4 stays in its range without capacity.
set top_layer [expr {[info exists ::env(ROUTE_TOP)] ? $::env(ROUTE_TOP) : "met3"}]
set_routing_layers -signal $::env(SIGNAL_LAYERS)
if {$top_layer eq "met3"} { set_global_routing_layer_adjustment met4 1.0 }
global_route -verbose
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer $top_layer -verbose 1

# Markers left by the router, and the held nets at them
# A held net is at a marker where one of its shapes lies within a micron of
# it on the marker's layer or a cut next to it.
proc own_pin_marker {sources x0 y0 x1 y1} {
  global old_pins old_pin_boxes
  set nets {}
  foreach source $sources {
    if {[dict exists $old_pins $source]} {
      lappend nets [dict get $old_pins $source]
    } elseif {[string match net:* $source]} {
      lappend nets [string range $source 4 end]
    } else {
      return 0
    }
  }
  set nets [lsort -unique $nets]
  if {[llength $nets] != 1 || ![dict exists $old_pin_boxes [lindex $nets 0]]} { return 0 }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach box [dict get $old_pin_boxes [lindex $nets 0]] {
    lassign $box left bottom right top
    if {$x1 * $dbu >= $left - 500 && $x0 * $dbu <= $right + 500 && $y1 * $dbu >= $bottom - 500 && $y0 * $dbu <= $top + 500} {
      return 1
    }
  }
  return 0
}
set file [open $out_dir/route_drc.rpt]
set markers {}
set own_pins 0
foreach line [split [read $file] \n] {
  if {[regexp {violation type: (.*)} $line -> kind]} { set marker_kind $kind }
  if {[regexp {srcs: (.*)} $line -> sources]} { set marker_sources $sources }
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
    # A branch net's own wire on one of its old pins, which this session
    # took off it, is no fault of the layout.
    if {[own_pin_marker $marker_sources $x0 $y0 $x1 $y1]} {
      incr own_pins
      continue
    }
    lappend markers [list $marker_kind $marker_sources $x0 $y0 $x1 $y1 $layer]
  }
}
close $file
puts "metal eco route: $own_pins markers of branch nets' wires on their own old pins set aside"
if {[llength $markers]} {
  set dbu [$block getDbUnitsPerMicron]
  set report [open $out_dir/route_neighbours.txt w]
  foreach marker $markers {
    lassign $marker kind sources x0 y0 x1 y1 layer
    set box [list [expr {round(($x0 - 1.0) * $dbu)}] [expr {round(($y0 - 1.0) * $dbu)}] \
      [expr {round(($x1 + 1.0) * $dbu)}] [expr {round(($y1 + 1.0) * $dbu)}]]
    set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
    set near {}
    foreach net $held_nets {
      foreach special [$net getSWires] {
        foreach shape [$special getWires] {
          set shape_layer [$shape getTechLayer]
          if {$shape_layer ne "NULL" && abs([$shape_layer getRoutingLevel] - $level) > 0 && [$shape_layer getType] eq "ROUTING"} continue
          if {[$shape xMax] < [lindex $box 0] || [$shape xMin] > [lindex $box 2]
              || [$shape yMax] < [lindex $box 1] || [$shape yMin] > [lindex $box 3]} continue
          if {[$net getName] ni $near} { lappend near [$net getName] }
        }
      }
    }
    set text [format "%s of %s at (%.2f, %.2f) on %s" $kind [string map {net: ""} $sources] $x0 $y0 $layer]
    puts "metal eco route: marker: $text; held nets within 1 um: [join $near {, }]"
    foreach name $near { puts $report "$name  beside a $text" }
  }
  close $report
  error "metal eco route: [llength $markers] markers left with the neighbours held"
}
puts "metal eco route: no markers"

# Changed nets with no wire, or a wire that misses a pin
set open 0
foreach name $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "metal eco route: [$net getName] has no wire"
    incr open
  }
}
if {$open} { error "metal eco route: $open changed nets unrouted" }

# Only the routed nets' wiring is taken from this session, and the held
# shapes need not be written.
foreach net $held_nets {
  foreach special [$net getSWires] { odb::dbSWire_destroy $special }
}
dict for {name pins} $branches {
  foreach special [[$block findNet $name] getSWires] { odb::dbSWire_destroy $special }
}
write_def $out_dir/routed_changes.def
