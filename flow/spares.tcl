# Spare cells
# Groups of tied-off gates and scan flops for metal-only changes, on a
# staggered grid over the area that placement fills

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# a group's cells, by row of the group
set group_rows {
  {flop0 sky130_fd_sc_hd__sdfrtp_2 xor sky130_fd_sc_hd__xor2_2}
  {flop1 sky130_fd_sc_hd__sdfrtp_2 mux sky130_fd_sc_hd__mux2_2 inv0 sky130_fd_sc_hd__inv_2}
  {nand0 sky130_fd_sc_hd__nand2_2 nand1 sky130_fd_sc_hd__nand2_2 nor0 sky130_fd_sc_hd__nor2_2
   tie sky130_fd_sc_hd__conb_1
   nor1 sky130_fd_sc_hd__nor2_2 aoi sky130_fd_sc_hd__a21oi_2 oai sky130_fd_sc_hd__o21ai_2
   inv1 sky130_fd_sc_hd__inv_2}
}

# Every placed cell must have a group centre within this radius. The reach
# figure of the placed database is held to 150 um, and the 10 um bins and
# legalization take up the difference.
set reach 140.0
set bin 10.0
set lattice_pitch [expr {sqrt(3) * $reach}]
set lattice_row [expr {1.5 * $reach}]

# a group's half extent, for its centre to keep clear of edges and keep-outs
set half_width 12.0
set half_height 6.0

# keep-outs: macros and their halo
set halo $::env(MACRO_HALO_UM)
set keepouts {}
foreach macro [macro_instances] {
  set box [$macro getBBox]
  lappend keepouts [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
    [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}

proc spare_site_free {x y} {
  global core_left core_bottom core_right core_top half_width half_height keepouts
  if {$x < $core_left + $half_width || $x > $core_right - $half_width
      || $y < $core_bottom + $half_height || $y > $core_top - $half_height} { return 0 }
  foreach box $keepouts {
    lassign $box left bottom right top
    if {$x > $left - $half_width && $x < $right + $half_width
        && $y > $bottom - $half_height && $y < $top + $half_height} { return 0 }
  }
  return 1
}

# Demand, in 10 um bins and in buckets of the reach: the placed cells, the
# macro pins and ports, where later steps put tie cells and buffers of their
# own, and the long wires, where repair puts repeaters.
array unset demand_bucket
set demand {}
proc spare_demand {x y} {
  global keepouts bin reach demand demand_bucket seen_bin

  # A cell on a macro goes to the macro's nearest edge when it is legalized.
  foreach keepout $keepouts {
    lassign $keepout left bottom right top
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set edges [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
      [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
  }

  set x [expr {int($x / $bin)}]
  set y [expr {int($y / $bin)}]
  if {[info exists seen_bin($x,$y)]} return
  set seen_bin($x,$y) 1
  set point_x [expr {($x + 0.5) * $bin}]
  set point_y [expr {($y + 0.5) * $bin}]
  lappend demand [list $point_x $point_y]
  lappend demand_bucket([expr {int($point_x / $reach)}],[expr {int($point_y / $reach)}]) [expr {[llength $demand] - 1}]
}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || [string match sky130_fd_sc_hd__tap* [$master getName]]} continue
  set box [$instance getBBox]
  spare_demand [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
foreach macro [macro_instances] {
  foreach pin [$macro getITerms] {
    if {[$pin getNet] eq "NULL" || ![$pin isInputSignal] && ![$pin isOutputSignal]} continue
    lassign [$pin getAvgXY] found x y
    if {$found} { spare_demand [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] }
  }
}
foreach port [$block getBTerms] {
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  spare_demand [expr {min(max($x, $core_left), $core_right)}] [expr {min(max($y, $core_bottom), $core_top)}]
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
  set ends {}
  foreach pin [$net getITerms] {
    lassign [$pin getAvgXY] found x y
    if {$found} { lappend ends [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$pin isOutputSignal]] }
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    lappend ends [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
      [expr {[$port getIoType] eq "INPUT"}]]
  }
  set source [lsearch -inline -index 2 $ends 1]
  if {$source eq ""} continue
  lassign $source source_x source_y
  foreach end $ends {
    lassign $end x y
    set length [expr {hypot($x - $source_x, $y - $source_y)}]
    if {$length < $reach} continue
    for {set step 1} {$step * 20.0 < $length} {incr step} {
      set share [expr {$step * 20.0 / $length}]
      spare_demand [expr {$source_x + $share * ($x - $source_x)}] [expr {$source_y + $share * ($y - $source_y)}]
    }
  }
}
array unset seen_bin

# demand points within the reach of a point
proc spare_points_near {x y} {
  global reach demand demand_bucket
  set column [expr {int($x / $reach)}]
  set row [expr {int($y / $reach)}]
  set limit [expr {$reach * $reach}]
  set found {}
  for {set i [expr {$column - 1}]} {$i <= $column + 1} {incr i} {
    for {set j [expr {$row - 1}]} {$j <= $row + 1} {incr j} {
      if {![info exists demand_bucket($i,$j)]} continue
      foreach index $demand_bucket($i,$j) {
        lassign [lindex $demand $index] point_x point_y
        if {($point_x - $x) ** 2 + ($point_y - $y) ** 2 <= $limit} { lappend found $index }
      }
    }
  }
  return $found
}

# candidate centres for the groups that fill gaps in the lattice
set candidates {}
for {set x [expr {$core_left + $half_width}]} {$x < $core_right} {set x [expr {$x + 20.0}]} {
  for {set y [expr {$core_bottom + $half_height}]} {$y < $core_top} {set y [expr {$y + 20.0}]} {
    if {[spare_site_free $x $y]} { lappend candidates [list $x $y] }
  }
}

# The staggered lattice at one phase, with its points on keep-outs dropped.
# Greedy groups then cover what the lattice left, each where it reaches the
# most uncovered bins, and groups that only double others are removed.
proc spare_plan {phase_x phase_y} {
  global core_left core_bottom core_right core_top lattice_pitch lattice_row reach demand candidates
  set groups {}
  set row 0
  for {set y [expr {$core_bottom + $phase_y * $lattice_row}]} {$y < $core_top} {set y [expr {$y + $lattice_row}]} {
    set shift [expr {$row % 2 ? 0.5 : 0.0}]
    for {set x [expr {$core_left + ($phase_x + $shift) * $lattice_pitch}]} {$x < $core_right} {set x [expr {$x + $lattice_pitch}]} {
      if {[spare_site_free $x $y]} { lappend groups [list $x $y] }
    }
    incr row
  }

  array set count {}
  foreach group $groups {
    foreach index [spare_points_near {*}$group] { incr count($index) }
  }
  set uncovered {}
  for {set index 0} {$index < [llength $demand]} {incr index} {
    if {![info exists count($index)]} { lappend uncovered $index }
  }
  while {[llength $uncovered]} {
    set far -1
    foreach index $uncovered {
      lassign [lindex $demand $index] x y
      set nearest 1e12
      foreach group $groups {
        lassign $group group_x group_y
        set distance [expr {($group_x - $x) ** 2 + ($group_y - $y) ** 2}]
        if {$distance < $nearest} { set nearest $distance }
      }
      if {$nearest > $far} { set far $nearest; set worst $index }
    }
    lassign [lindex $demand $worst] worst_x worst_y
    array unset open
    foreach index $uncovered { set open($index) 1 }
    set best ""
    set best_gain 0
    foreach candidate $candidates {
      lassign $candidate x y
      if {($x - $worst_x) ** 2 + ($y - $worst_y) ** 2 > $reach * $reach} continue
      set gain 0
      foreach index [spare_points_near $x $y] {
        if {[info exists open($index)]} { incr gain }
      }
      if {$gain > $best_gain} { set best_gain $gain; set best $candidate }
    }
    if {$best eq ""} { error "spares: no free place within $reach um of ($worst_x, $worst_y)" }
    lappend groups $best
    foreach index [spare_points_near {*}$best] { incr count($index) }
    set uncovered [lmap index $uncovered { expr {[info exists count($index)] ? [continue] : $index} }]
  }

  set covers {}
  foreach group $groups { lappend covers [spare_points_near {*}$group] }
  set order [lsort -integer -indices [lmap points $covers { llength $points }]]
  set kept [lrepeat [llength $groups] 1]
  foreach position $order {
    set needed 0
    foreach index [lindex $covers $position] {
      if {$count($index) < 2} { set needed 1; break }
    }
    if {$needed} continue
    lset kept $position 0
    foreach index [lindex $covers $position] { incr count($index) -1 }
  }
  set plan {}
  foreach group $groups keep $kept {
    if {$keep} { lappend plan $group }
  }
  return $plan
}

# the phase that needs the fewest groups
set plan {}
foreach phase_x {0.0 0.333 0.667} {
  foreach phase_y {0.0 0.333 0.667} {
    set trial [spare_plan $phase_x $phase_y]
    if {$plan eq "" || [llength $trial] < [llength $plan]} { set plan $trial }
  }
}
set plan [lsort -real -index 1 [lsort -real -index 0 $plan]]

# Domains: the groups nearest the pclk flops take pclk, one in eight.
set clock_net(clk_core) [[$block findBTerm clk_core] getNet]
set clock_net(pclk) [[$block findBTerm pclk] getNet]
set pclk_groups [expr {int(round([llength $plan] / 8.0))}]
set nearby [lrepeat [llength $plan] 0]
foreach pin [$clock_net(pclk) getITerms] {
  if {[$pin getMTerm] eq "NULL" || [[$pin getMTerm] getName] ne "CLK"} continue
  lassign [[$pin getInst] getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set nearest 1e12
  set position 0
  foreach group $plan {
    set distance [expr {([lindex $group 0] - $x) ** 2 + ([lindex $group 1] - $y) ** 2}]
    if {$distance < $nearest} { set nearest $distance; set closest $position }
    incr position
  }
  lset nearby $closest [expr {[lindex $nearby $closest] + 1}]
}
set domains [lrepeat [llength $plan] clk_core]
foreach position [lrange [lsort -integer -decreasing -indices $nearby] 0 [expr {$pclk_groups - 1}]] {
  lset domains $position pclk
}

# Synchronized reset of a domain: the net on the RESET_B pins of most of the
# flops on its clock port. Global placement has already buffered it, so the
# check that it comes from a synchronizer's gate and not from a port looks
# through buffers and inverters.
foreach port {clk_core pclk} {
  array unset reset_loads
  foreach pin [$clock_net($port) getITerms] {
    set reset_pin [[$pin getInst] findITerm RESET_B]
    if {$reset_pin eq "NULL" || [$reset_pin getNet] eq "NULL"} continue
    incr reset_loads([[$reset_pin getNet] getName])
  }
  set most 0
  foreach {name loads} [array get reset_loads] {
    if {$loads > $most} { set most $loads; set reset_name $name }
  }
  if {!$most} { error "spares: no reset among the $port flops" }
  set reset_net($port) [$block findNet $reset_name]

  set net $reset_net($port)
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq "" || ![regexp {__(buf|bufbuf|clkbuf|inv|clkinv|bufinv)_\d+$} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  if {[llength [$net getBTerms]]} {
    error "spares: the $port flops' reset comes from a port, not from a synchronizer"
  }
}
set scan_enable [[$block findBTerm scan_en] getNet]

# Rows: free site spans by row index, less taps, fixed cells and keep-outs.
set site_width 460
set row_height 2720
set core_x [$core xMin]
set core_y [$core yMin]
array unset row_spans
array unset row_orient
array unset blocked
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - $core_y) / $row_height}]
  lappend row_spans($index) [list [expr {([$box xMin] - $core_x) / $site_width}] [expr {([$box xMax] - $core_x) / $site_width}]]
  set row_orient($index) [$row getOrient]
}
proc spare_block {left bottom right top} {
  global blocked core_x core_y site_width row_height
  set first_site [expr {int(floor(double($left - $core_x) / $site_width))}]
  set end_site [expr {int(ceil(double($right - $core_x) / $site_width))}]
  for {set row [expr {($bottom - $core_y) / $row_height}]} {$row <= ($top - $core_y - 1) / $row_height} {incr row} {
    lappend blocked($row) [list $first_site $end_site]
  }
}
set halo_dbu [expr {int(round($halo * $dbu))}]
foreach instance [$block getInsts] {
  if {[$instance getPlacementStatus] ni {FIXED FIRM LOCKED}} continue
  set box [$instance getBBox]
  set margin [expr {[[$instance getMaster] isBlock] ? $halo_dbu : 0}]
  spare_block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  spare_block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# first site at or after a start where a cell of some width fits in a row
proc spare_fit {row start width} {
  global row_spans blocked
  if {![info exists row_spans($row)]} { return -1 }
  set position $start
  while 1 {
    set inside 0
    foreach span $row_spans($row) {
      lassign $span left right
      if {$position >= $left && $position + $width <= $right} { set inside 1 }
    }
    if {!$inside} {
      set next -1
      foreach span $row_spans($row) {
        lassign $span left right
        if {$left > $position && ($next < 0 || $left < $next)} { set next $left }
      }
      if {$next < 0} { return -1 }
      set position $next
      continue
    }
    set moved 0
    if {[info exists blocked($row)]} {
      foreach interval $blocked($row) {
        lassign $interval left right
        if {$position < $right && $left < $position + $width} { set position $right; set moved 1 }
      }
    }
    if {!$moved} { return $position }
  }
}

# sites of a group's cells with its lower left row and site, or {} if they
# spread too far
proc spare_layout {row start} {
  global group_rows site_width
  set layout {}
  set offset 0
  foreach cells $group_rows {
    set position $start
    foreach {name master} $cells {
      set width [expr {[[[ord::get_db] findMaster $master] getWidth] / $site_width}]

      # the tie keeps the free site on each side that placement pads it with
      set pad [expr {$name eq "tie" ? 1 : 0}]
      set fit [spare_fit [expr {$row + $offset}] $position [expr {$width + 2 * $pad}]]
      if {$fit < 0 || $fit - $start > 70} { return {} }
      lappend layout [list $name $master [expr {$row + $offset}] [expr {$fit + $pad}]]
      set position [expr {$fit + $width + 2 * $pad}]
    }
    incr offset
  }
  return $layout
}

# Place and connect. Repair must neither size nor remove the gates and ties,
# so they and the tie nets are marked after they are connected. The flops stay
# free, because the tree builder stops at a sink that it may not touch.
set group 0
foreach target $plan group_domain $domains {
  lassign $target x y
  set row [expr {int(round(($y * $dbu - $core_y) / $row_height - 1.5))}]
  set start [expr {int(round(($x * $dbu - $core_x) / $site_width - 21))}]
  set layout {}
  foreach row_step {0 -3 3 -6 6 -9 9} {
    foreach site_step {0 -25 25 -50 50} {
      set layout [spare_layout [expr {$row + $row_step}] [expr {$start + $site_step}]]
      if {[llength $layout]} break
    }
    if {[llength $layout]} break
  }
  if {![llength $layout]} { error "spares: group $group finds no free rows near ($x, $y)" }

  set prefix [format spare_%02d $group]
  set low [odb::dbNet_create $block ${prefix}_low]
  foreach entry $layout {
    lassign $entry name master_name row site
    set instance [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_$name]
    $instance setOrient $row_orient($row)
    $instance setLocation [expr {$core_x + $site * $site_width}] [expr {$core_y + $row * $row_height}]
    $instance setPlacementStatus LOCKED
    set width [expr {[[$instance getMaster] getWidth] / $site_width}]
    lappend blocked($row) [list $site [expr {$site + $width}]]

    if {[string match flop* $name]} {
      [$instance findITerm CLK] connect $clock_net($group_domain)
      [$instance findITerm RESET_B] connect $reset_net($group_domain)
      [$instance findITerm SCE] connect $scan_enable
      [$instance findITerm D] connect $low
      [$instance findITerm Q] connect [odb::dbNet_create $block ${prefix}_${name}_q]
      continue
    }
    if {$name eq "tie"} {
      [$instance findITerm LO] connect $low
    } else {
      foreach pin [$instance getITerms] {
        if {[$pin isInputSignal]} { $pin connect $low }
      }
    }
    $instance setDoNotTouch 1
  }
  $low setDoNotTouch 1
  incr group
}

set pclk_count [llength [lsearch -all $domains pclk]]
puts [format "spares: %d groups of %d cells and a tie, %d on clk_core and %d on pclk, within %.0f um of the placed area" \
  [llength $plan] [expr {[llength [concat {*}$group_rows]] / 2 - 1}] [expr {[llength $plan] - $pclk_count}] $pclk_count $reach]
