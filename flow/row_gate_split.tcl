# Split of the aligner's row gates (64-flow derivative)
# Each of the aligner's 64 row gates clocks the 45 flops of its row, which
# global placement spreads over 670 to 1,090 um, and places the gate by its
# enable logic, 345 to 504 um from its flops' centre. The tree builder copies
# such a gate only rarely (once among the 64 in the first pass), so each gate
# carried a subtree of its own of up to 1.5 ns at ss, and the whole tree was
# balanced to the slowest of them. Here each gate is split before detailed
# placement into one copy for each cluster of its flops at most 200 um wide
# and high, placed at the cluster's centre. Every copy takes the gate's clock,
# enable and test enable, so the copies are the gate's function repeated,
# which the equivalence check proves.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split_limit [expr {200 * $dbu}]

# bounding box of points {pin x y}
proc split_box {points} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# Clusters by complete linkage: the two clusters whose joint box is smallest
# are joined while that box is at most the limit wide and high.
proc split_clusters {points limit} {
  set clusters [lmap point $points { list $point }]
  while {[llength $clusters] > 1} {
    set best ""
    for {set i 0} {$i < [llength $clusters]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $clusters]} {incr j} {
        lassign [split_box [concat [lindex $clusters $i] [lindex $clusters $j]]] left bottom right top
        set size [expr {max($right - $left, $top - $bottom)}]
        if {$size <= $limit && ($best eq "" || $size < $best_size)} {
          set best [list $i $j]
          set best_size $size
        }
      }
    }
    if {$best eq ""} break
    lassign $best i j
    set joined [concat [lindex $clusters $i] [lindex $clusters $j]]
    set clusters [lreplace $clusters $j $j]
    set clusters [lreplace $clusters $i $i $joined]
  }
  return $clusters
}

set split_gates 0
set split_copies 0
foreach gate [$block getInsts] {
  if {![string match {u_aligner.u_rows.g_row\\\[*\\\].u_gate.u_gate} [$gate getName]]} continue
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$gate getMaster] getName]]} {
    error "row gate split: [$gate getName] is a [[$gate getMaster] getName], not a clock gate"
  }
  set output [[$gate findITerm GCLK] getNet]
  set points {}
  foreach load [$output getITerms] {
    if {![$load isInputSignal]} continue
    lassign [$load getAvgXY] found x y
    lappend points [list $load $x $y]
  }
  set clusters [split_clusters $points $split_limit]
  set index 0
  foreach cluster $clusters {
    set sum_x 0
    set sum_y 0
    foreach point $cluster {
      incr sum_x [lindex $point 1]
      incr sum_y [lindex $point 2]
    }
    set x [expr {$sum_x / [llength $cluster] - [[$gate getMaster] getWidth] / 2}]
    set y [expr {$sum_y / [llength $cluster] - [[$gate getMaster] getHeight] / 2}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split_$index"]
      set net [odb::dbNet_create $block "[$output getName]_split_$index"]
      $net setSigType CLOCK
      foreach name {CLK GATE SCE} { [$copy findITerm $name] connect [[$gate findITerm $name] getNet] }
      [$copy findITerm GCLK] connect $net
      foreach point $cluster {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $net
      }
      incr split_copies
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
  incr split_gates
}
if {$split_gates != 64} { error "row gate split: $split_gates aligner row gates found, 64 expected" }
puts "row gate split: $split_gates aligner row gates and $split_copies copies, clusters at most [expr {$split_limit / $dbu}] um"
