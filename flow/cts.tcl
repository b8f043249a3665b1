# Clock tree stage
source flow/kit.tcl
set out_dir $::env(FLOW_OUT)

read_db $::env(PLACE_DB)
read_scenes
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# Port buffers
# Every switching port gets a buffer of its own beside the pin, so the
# outside sees one known load and drive.
buffer_ports -inputs -outputs
detailed_placement

# Repair of slew and load
# Nets over 1 mm get repeaters too: a 1.4 mm scan hop across the middle
# memories met its slew on the estimate and missed it by 60 ps once routed.
estimate_parasitics -placement
repair_design_with_test_nets -slew_margin 20 -cap_margin 20 -max_wire_length 1000
detailed_placement

# Memory clock pins
# With the memories in it, the tree builder put them up to 170 ps from the
# flops' mean arrival, at both ends, and made the whole tree 0.8 ns deeper.
# The twenty clock pins are therefore taken off clk_core here and hung on
# the flops' tree once it is built (memory branches below).
# In the low-power build each pin hangs on its port's clock gate, which the
# placement stage put at the pin. There the gates' clock inputs come off
# clk_core instead, so that the builder leaves the gates out of the tree and
# every branch ends at a gate.
set low_power [expr {[info exists ::env(LOW_POWER)] && $::env(LOW_POWER) eq "1"}]
set derivative [expr {$low_power && [info exists ::env(FLOWS)] && $::env(FLOWS) eq "64"}]
set gate_pins [dict create]
set memory_pins {}
foreach memory [macro_instances] {
  foreach name {clk0 clk1} {
    set pin [$memory findITerm $name]
    if {$low_power} {
      set gate ""
      foreach load [[$pin getNet] getITerms] {
        if {[$load isOutputSignal]} { set gate [$load getInst] }
      }
      if {$gate eq "" || ![string match sky130_fd_sc_hd__sdlclkp_* [[$gate getMaster] getName]]} {
        error "cts: [$memory getName]/$name is not driven by a clock gate"
      }
      set clock_pin [$gate findITerm CLK]
      lassign [$pin getAvgXY] found pin_x pin_y
      lassign [$clock_pin getAvgXY] found gate_x gate_y
      set distance [ord::dbu_to_microns [expr {abs($gate_x - $pin_x) + abs($gate_y - $pin_y)}]]
      if {$distance > 25} {
        error [format "cts: clock gate %s is %.0f um from %s/%s" [$gate getName] $distance [$memory getName] $name]
      }
      if {[$clock_pin getNet] eq "NULL" || [[$clock_pin getNet] getName] ne "clk_core"} {
        error "cts: [$gate getName]/CLK is not on clk_core"
      }
      $clock_pin disconnect
      lappend memory_pins $clock_pin
      dict set gate_pins [$gate getName] "[$memory getName]/$name"
      continue
    }
    if {[[$pin getNet] getName] ne "clk_core"} {
      error "cts: [$memory getName]/$name is not on clk_core"
    }
    $pin disconnect
    lappend memory_pins $pin
  }
}

# Spare flops of the derivative
# The spare groups stand on a grid over the whole core, outer channels
# included, and with their flops among its sinks the builder ended the
# derivative's tree 0.26 ns later at ss. Their clock pins are therefore
# taken off clk_core here, and each is hung on the nearest leaf net of the
# ungated tree once it is built (spare flops below).
set spare_pins {}
if {$derivative} {
  foreach pin [[[$block findBTerm clk_core] getNet] getITerms] {
    if {[string match spare_* [[$pin getInst] getName]] && [[$pin getMTerm] getName] eq "CLK"} {
      lappend spare_pins $pin
    }
  }
  foreach pin $spare_pins { $pin disconnect }
}

# Clock trees
# clk_core reaches 10,249 flops and 192 clock gates over the whole core, and
# pclk 1,020 flops and latches of the register file beside the aligner.
# The builder's own clusters gave 15 to 19 levels and 4.0 ns of insertion
# at ss. Leaf clusters of up to 30 sinks within 100 um gave 11 to 15 levels
# and 3.7 ns, and 40 sinks within 120 um gained nothing more.
# The derivative's row gates keep their flops apart (400 um on average), and
# there clusters of 40 within 150 um took a level off the tree (3.57 ns of
# mean insertion at ss against 3.77 with 30 within 100).
if {$derivative} {
  set_cts_config -sink_clustering_size 40 -sink_clustering_max_diameter 150
} else {
  set_cts_config -sink_clustering_size 30 -sink_clustering_max_diameter 100
}

# The slew aim at ss is 170 ps. An aim of 200 ps gave up to 150 ps at the
# typical corner once routed, right at its limit, and 170 ps leaves room for
# what routing adds. Skew is bounded at 150 ps (1.1% of the clk_core
# period), well inside the 2% that port registers may lie from the mean.
# The upper half of the levels, which carry the long runs over the
# memories, get the builder's rule of wider spacing against coupling. The
# leaf nets keep the default rule, to spare tracks in the channels.
set tree_options [clock_tree_limits 0.15 0.17]

# Register gates of the 64-flow derivative
# Release 1.2's builder kept each register gate whole, with two to five
# levels of its own below it, and delayed every other branch to the
# slowest of these: 18 levels and 4.0 ns of mean insertion at ss, against
# 11 levels and 2.7 ns before the gates. The derivative lets the builder
# copy a register gate out to each cluster of its flops, so that the gate
# ends its branch in place of a leaf cell. The memory gates are off the
# clock here and keep their places at the pins.
if {$derivative} { lappend tree_options {*}[clock_gate_copies] }
clock_tree_synthesis -apply_ndr half {*}$tree_options

# Memory branches
# Half of the memory clock pins face the outer channels, up to 1 mm from
# the nearest flop. Each pin therefore gets a branch of two cells: a tap
# beside the tree cell that drives the nearest flops' leaf cell, on that
# cell's input net, and a driver at the pin. From the tapped net both the
# flops and the memory are two cells down, and the long wire between tap and
# driver is a clock net above the leaves, routed on met3 and met4. Only the
# ungated clk_core tree is tapped, because a gate's output edge is weak. The
# tree holds inverters too, so the tap is an inverter where the tapped net
# carries the inverted clock. The builder may root a large tree on a bufinv,
# which the walk takes in the derivative only, to keep release 1.2's taps.
proc tree_output {cell} {
  global derivative
  set kinds [expr {$derivative ? "buf|clkbuf|inv|clkinv|bufinv" : "buf|clkbuf|inv|clkinv"}]
  if {![regexp "__($kinds)_\\d+\$" [[$cell getMaster] getName] -> kind]} { return "" }
  set output [$cell findITerm [expr {[string match *inv $kind] ? "Y" : "X"}]]
  list [$output getNet] [string match *inv $kind]
}
proc drives_flops {net} {
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK" &&
        [string match sky130_fd_sc_hd__sdf* [[[$load getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# walk the ungated tree: each net's parity and the cell and net above it
set leaves {}
set root [[$block findBTerm clk_core] getNet]
set above [dict create [$root getName] {}]
set nets [list [list $root 0]]
while {[llength $nets]} {
  set nets [lassign $nets entry]
  lassign $entry net inverted
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set cell [$load getInst]
    set output [tree_output $cell]
    if {$output eq ""} continue
    lassign $output next flips
    dict set above [$next getName] [list $cell $net [expr {$inverted ^ $flips}]]
    if {[drives_flops $next]} { lappend leaves [list {*}[$cell getLocation] $net $next] }
    lappend nets [list $next [expr {$inverted ^ $flips}]]
  }
}

# A tap already on a tree net counts as 500 um more distance, so the taps
# spread over the nets near each memory. Six taps of the middle memories on
# one net once slowed its small driver to 1.08 ns of slew at ss, and with it
# the flops below that driver.
set memory_branches {}
set taps_on [dict create]
set index 0
foreach pin $memory_pins {
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach entry $leaves {
    lassign $entry leaf_x leaf_y net
    if {![llength [dict get $above [$net getName]]]} continue
    set candidate [[lindex [dict get $above [$net getName]] 1] getName]
    set taps [expr {[dict exists $taps_on $candidate] ? [dict get $taps_on $candidate] : 0}]
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y) + $taps * 500000}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "cts: no tree net to tap for [[$pin getInst] getName]" }
  lassign [dict get $above [$best getName]] feeder tapped
  dict incr taps_on [$tapped getName]
  set inverted [lindex [dict get $above [$tapped getName]] 2]
  if {$inverted eq ""} { set inverted 0 }
  set tap_kind [expr {$inverted ? "clkinv" : "clkbuf"}]

  # low-power build: the gate at the pin ends the branch
  if {$low_power} {
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__${tap_kind}_8] clk_memory_tap_$index]
    set branch [odb::dbNet_create $block clk_memory_branch_$index]
    $branch setSigType CLOCK
    [$tap findITerm A] connect $tapped
    [$tap findITerm [expr {$inverted ? "Y" : "X"}]] connect $branch
    $pin connect $branch
    $tap setLocation {*}[$feeder getLocation]
    $tap setPlacementStatus PLACED
    set gate [$pin getInst]

    # The nearest leaf can hang on a late part of the tree, which the gate,
    # slower than the driver it replaces, makes later still. Two more starts
    # are therefore kept for the sizing below: the nearest untapped tree nets
    # of the same parity, at most 500 um farther than the nearest leaf.
    set starts [list [list $tapped $feeder]]
    set others [dict create]
    foreach entry $leaves {
      lassign $entry leaf_x leaf_y net
      if {![llength [dict get $above [$net getName]]]} continue
      lassign [dict get $above [$net getName]] other_feeder other_net
      set name [$other_net getName]
      if {[dict exists $taps_on $name]} continue
      set other_inverted [lindex [dict get $above $name] 2]
      if {$other_inverted eq ""} { set other_inverted 0 }
      if {$other_inverted != $inverted} continue
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {![dict exists $others $name] || $distance < [lindex [dict get $others $name] 0]} {
        dict set others $name [list $distance $other_net $other_feeder]
      }
    }
    foreach other [lrange [lsort -real -index 0 [dict values $others]] 0 1] {
      lassign $other distance other_net other_feeder
      if {$distance <= $best_distance + 500000} { lappend starts [list $other_net $other_feeder] }
    }

    # The derivative's tree, with the register gates copied out, ends about
    # 1.2 ns sooner, and a branch from a leaf's feeder alone left the read
    # port of bank 0 0.33 ns off release 1.1's skews, late. Its branches may
    # therefore also start one or two levels higher, on a net of the same
    # parity above each start.
    # With the spare branches hung before the sizing, the read port of bank
    # 3 still came 0.72 ns late from its best start, so two nets of the
    # same parity within four levels above each start are taken.
    if {$derivative} {
      set higher {}
      foreach start $starts {
        set net [lindex $start 0]
        set found 0
        for {set step 0} {$step < 4 && $found < 2} {incr step} {
          set entry [dict get $above [$net getName]]
          if {![llength $entry]} break
          lassign $entry beside net
          set net_entry [dict get $above [$net getName]]
          set net_inverted [expr {[llength $net_entry] ? [lindex $net_entry 2] : 0}]
          if {$net_inverted == $inverted} {
            lappend higher [list $net $beside]
            incr found
          }
        }
      }
      foreach start $higher {
        if {[lsearch -exact -index 0 $starts [lindex $start 0]] < 0} { lappend starts $start }
      }
    }
    lappend memory_branches [list $tap $tap_kind $gate [dict get $gate_pins [$gate getName]] $starts]
    incr index
    continue
  }

  set tap [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__${tap_kind}_8] clk_memory_tap_$index]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] clk_memory_driver_$index]
  set branch [odb::dbNet_create $block clk_memory_branch_$index]
  set leaf [odb::dbNet_create $block clk_memory_$index]
  $branch setSigType CLOCK
  $leaf setSigType CLOCK
  [$tap findITerm A] connect $tapped
  [$tap findITerm [expr {$inverted ? "Y" : "X"}]] connect $branch
  [$driver findITerm A] connect $branch
  [$driver findITerm X] connect $leaf
  $pin connect $leaf
  $tap setLocation {*}[$feeder getLocation]
  $tap setPlacementStatus PLACED
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  lappend memory_branches [list $tap $tap_kind $driver "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# mean clock arrival of a clock's flops and latches, spare flops aside
proc mean_flop_arrival {clock {property arrival_max_rise}} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name [$pin instance]]
    if {[[[[ord::get_db_block] findInst $name] getMaster] isBlock] || [string match spare_* $name]} continue
    set sum [expr {$sum + [get_property $pin $property]}]
    incr count
  }
  expr {$sum / $count}
}
set mean [mean_flop_arrival clk_core]

# Spare flops
# Groups within 150 um of a leaf cell of the free tree hang on that leaf's
# flop net, where the slew there stays within 160 ps at ss and the flops
# within 0.15 ns of the mean. Without the slew bound, 38 clock pins on such
# nets reached 255 ps at tt once routed (limit 150). The other groups, some
# 1.3 mm from the nearest leaf, get a branch of their own: a spare clock gate
# on a net of the free tree, a clkbuf_8 tap after it that drives the branch
# wire, clkbuf_8 repeaters about every 400 um where the wire is long, and a
# driver among the group's flops.
# The gate's functional enable is tied low by a tie cell of its own and its
# test enable is on scan_en, so the branch is still in the functional mode
# and shifts with its chain. Free-running, such branches took 2.84 mW of
# the first layout's 65.91 mW. The gate stands ahead of the tap because the
# scan-enabled gate is weaker than a clkbuf_4, whose trial as the branch's
# first cell put 15 clock pins over the 0.75 ns limit.
# Start net, gate and driver are chosen so that the group's flops lie
# nearest the functional flops' mean arrival at ss and at ff: an ECO that
# uses a spare flop then times it like any other.
if {[llength $spare_pins]} {
  set mean_ss [mean_flop_arrival clk_core arrival_max_rise]
  set mean_ff [mean_flop_arrival clk_core arrival_min_rise]
  set groups [dict create]
  foreach pin $spare_pins {
    regexp {^(spare_[^_]+)_} [[$pin getInst] getName] -> group
    dict lappend groups $group $pin
  }
  # A gate's clock pin is a small load, so up to eight gates share a tree
  # net; a net with a memory tap takes none. With four, a layout whose tree
  # came out 0.6 ns shallower than release 3.0's left ten groups a single
  # start, their leaf's input net, and 19 groups lay 0.3 to 0.76 ns late at
  # ss once routed.
  set tapped [dict create]
  foreach entry $memory_branches { dict set tapped [[[[lindex $entry 0] findITerm A] getNet] getName] 8 }
  proc tap_full {net} {
    global tapped
    expr {[dict exists $tapped [$net getName]] && [dict get $tapped [$net getName]] >= 8}
  }

  # the scan enable after its port buffer
  set scan_enable [[$block findBTerm scan_en] getNet]
  foreach load [$scan_enable getITerms] {
    if {[$load isInputSignal] && [regexp {__(buf|clkbuf)_\d+$} [[[$load getInst] getMaster] getName]]} {
      set scan_enable [[[$load getInst] findITerm X] getNet]
    }
  }

  # largest distance of a group's flops from the means at ss and at ff
  proc spare_gap {pin_names} {
    global mean_ss mean_ff
    set gap_ss [expr {[tcl::mathfunc::max {*}[lmap pin $pin_names { get_property $pin arrival_max_rise }]] - $mean_ss}]
    set gap_ss_low [expr {[tcl::mathfunc::min {*}[lmap pin $pin_names { get_property $pin arrival_max_rise }]] - $mean_ss}]
    set gap_ff [expr {[tcl::mathfunc::max {*}[lmap pin $pin_names { get_property $pin arrival_min_rise }]] - $mean_ff}]
    set gap_ff_low [expr {[tcl::mathfunc::min {*}[lmap pin $pin_names { get_property $pin arrival_min_rise }]] - $mean_ff}]
    list [tcl::mathfunc::max [expr {abs($gap_ss)}] [expr {abs($gap_ss_low)}] [expr {abs($gap_ff)}] [expr {abs($gap_ff_low)}]] \
      $gap_ss $gap_ff
  }

  # gate, tie and tap beside the tree cell of a start, the repeaters evenly
  # between the tap and the driver
  proc spare_start {start} {
    upvar gate gate tie tie tap tap repeaters repeaters x x y y
    lassign $start net tap_x tap_y
    if {[[$gate findITerm CLK] getNet] ne "NULL"} { [$gate findITerm CLK] disconnect }
    [$gate findITerm CLK] connect $net
    $gate setLocation $tap_x $tap_y
    $tie setLocation $tap_x $tap_y
    $tap setLocation $tap_x $tap_y
    set count [llength $repeaters]
    set step 1
    foreach repeater $repeaters {
      set share [expr {double($step) / ($count + 1)}]
      $repeater setLocation [expr {int($tap_x + $share * ($x - $tap_x))}] [expr {int($tap_y + $share * ($y - $tap_y))}]
      incr step
    }
    estimate_parasitics -placement
  }

  # Best start, gate and driver for both corners: the three best starts with
  # a middle gate and driver, then every size on those three. The route
  # stage sizes the branches again on the global routes.
  proc spare_choice {starts} {
    upvar gate_cell gate_cell driver_cell driver_cell pin_names pin_names gate gate tie tie tap tap \
      repeaters repeaters x x y y
    replace_cell $gate_cell sky130_fd_sc_hd__sdlclkp_2
    replace_cell $driver_cell sky130_fd_sc_hd__clkbuf_4
    set ranked {}
    set start_index 0
    foreach start $starts {
      spare_start $start
      lappend ranked [list $start_index [lindex [spare_gap $pin_names] 0]]
      incr start_index
    }
    set best ""
    foreach entry [lrange [lsort -real -index 1 $ranked] 0 2] {
      set start_index [lindex $entry 0]
      spare_start [lindex $starts $start_index]
      foreach gate_size {1 2 4} {
        replace_cell $gate_cell sky130_fd_sc_hd__sdlclkp_$gate_size
        foreach driver_size {2 4 8} {
          replace_cell $driver_cell sky130_fd_sc_hd__clkbuf_$driver_size
          set gap [spare_gap $pin_names]
          if {$best eq "" || [lindex $gap 0] < [lindex $best_gap 0]} {
            set best [list $start_index $gate_size $driver_size]
            set best_gap $gap
          }
        }
      }
    }
    lassign $best start_index gate_size driver_size
    spare_start [lindex $starts $start_index]
    replace_cell $gate_cell sky130_fd_sc_hd__sdlclkp_$gate_size
    replace_cell $driver_cell sky130_fd_sc_hd__clkbuf_$driver_size
    return [list $start_index {*}$best_gap]
  }
  # The groups farthest from a leaf cell choose their starts first, since
  # they need the highest ones.
  set order {}
  dict for {group pins} $groups {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [$pin getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    set nearest ""
    foreach entry $leaves {
      lassign $entry leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    lappend order [list $group $nearest]
  }
  set spare_index 0
  set spare_direct 0
  set spare_gaps {}
  foreach entry [lsort -integer -decreasing -index 1 $order] {
    set group [lindex $entry 0]
    set pins [dict get $groups $group]
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [$pin getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]

    set near ""
    foreach entry $leaves {
      lassign $entry leaf_x leaf_y net flop_net
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$near eq "" || $distance < $near_distance} {
        set near $flop_net
        set near_distance $distance
      }
    }
    if {[ord::dbu_to_microns $near_distance] <= 150} {
      foreach pin $pins { $pin connect $near }
      estimate_parasitics -placement
      set slews {}
      foreach load [$near getITerms] {
        if {[$load isInputSignal]} { lappend slews [get_property [get_pins [$load getName]] slew_max] }
      }
      set gap [lindex [spare_gap [lmap pin $pins { get_pins [$pin getName] }]] 0]
      if {[tcl::mathfunc::max {*}$slews] <= 0.16 && $gap <= 0.15} {
        lappend spare_gaps $gap
        incr spare_direct
        continue
      }
      foreach pin $pins { $pin disconnect }
    }

    # Starts: the input net of the nearest leaf cell and the nets above it
    # that carry the clock unturned, up to the root. In a tree 0.6 ns
    # shallower than release 3.0's, the groups 1.9 to 2.4 mm from the nearest
    # leaf came 0.8 to 1.1 ns late from the highest start below the root,
    # since their gate, tap, repeaters and driver take about 2.9 ns at ss.
    set leaf_start ""
    foreach entry $leaves {
      lassign $entry leaf_x leaf_y net
      if {[lindex [dict get $above [$net getName]] 2] ne "0" || [tap_full $net]} continue
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$leaf_start eq "" || $distance < $leaf_distance} {
        set leaf_start [list $net $leaf_x $leaf_y]
        set leaf_distance $distance
      }
    }
    if {$leaf_start eq ""} { error "cts: no tree net to tap for $group" }
    set starts [list $leaf_start]
    set net [lindex $leaf_start 0]
    while 1 {
      set entry [dict get $above [$net getName]]
      if {![llength $entry]} break
      lassign $entry beside net
      set net_entry [dict get $above [$net getName]]
      set unturned [expr {[llength $net_entry] ? [lindex $net_entry 2] == 0 : 1}]
      if {$unturned && ![tap_full $net]} {
        lappend starts [list $net {*}[$beside getLocation]]
      }
    }

    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_2] ${group}_gate]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] ${group}_gate_tie]
    set low [odb::dbNet_create $block ${group}_gate_low]
    set gated [odb::dbNet_create $block clk_spare_gated_$spare_index]
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] clk_spare_tap_$spare_index]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] clk_spare_driver_$spare_index]
    set branch [odb::dbNet_create $block clk_spare_branch_$spare_index]
    set leaf [odb::dbNet_create $block clk_spare_$spare_index]
    foreach net [list $gated $branch $leaf] { $net setSigType CLOCK }
    [$tie findITerm LO] connect $low
    [$gate findITerm GATE] connect $low
    [$gate findITerm SCE] connect $scan_enable
    [$gate findITerm GCLK] connect $gated
    [$tap findITerm A] connect $gated
    [$tap findITerm X] connect $branch
    [$driver findITerm A] connect $branch
    [$driver findITerm X] connect $leaf
    foreach pin $pins { $pin connect $leaf }
    foreach cell [list $gate $tie $tap] { $cell setPlacementStatus PLACED }
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    set gate_cell [get_cells [$gate getName]]
    set driver_cell [get_cells [$driver getName]]
    set pin_names [lmap pin $pins { get_pins [$pin getName] }]
    set repeaters {}

    lassign [spare_choice $starts] start_index gap gap_ss gap_ff

    # The groups along the north edge lie 1.3 mm from the nearest leaf, and
    # there the tap's edge reached the driver in 0.94 ns once routed, over
    # the 0.75 ns limit. Such a branch gets a repeater every 400 um or so,
    # and the choice is made again.
    if {[get_property [get_pins [$driver getName]/A] slew_max] > 0.3} {
      lassign [lindex $starts $start_index] net tap_x tap_y
      set length [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
      set count [expr {max(1, int($length / 400))}]
      [$driver findITerm A] disconnect
      set feed $branch
      for {set step 1} {$step <= $count} {incr step} {
        set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] \
          clk_spare_repeater_${spare_index}_$step]
        set repeated_net [odb::dbNet_create $block clk_spare_repeated_${spare_index}_$step]
        $repeated_net setSigType CLOCK
        [$repeater findITerm A] connect $feed
        [$repeater findITerm X] connect $repeated_net
        $repeater setPlacementStatus PLACED
        lappend repeaters $repeater
        set feed $repeated_net
      }
      [$driver findITerm A] connect $feed
      lassign [spare_choice $starts] start_index gap gap_ss gap_ff
      puts [format "cts: spare branch %d, %.0f um, %d repeaters, slew at its driver %.3f ns" $spare_index $length $count \
        [get_property [get_pins [$driver getName]/A] slew_max]]
    }
    dict incr tapped [[[$gate findITerm CLK] getNet] getName]
    $tie setDoNotTouch 1
    $low setDoNotTouch 1
    set_dont_touch [list $gate_cell [get_cells [$tap getName]] {*}[lmap cell $repeaters { get_cells [$cell getName] }] $driver_cell]
    puts [format "cts: %s on start %d of %d, %s, driver %s, flops %+.3f ns from the mean at ss and %+.3f at ff" \
      $group [expr {$start_index + 1}] [llength $starts] [[$gate getMaster] getName] [[$driver getMaster] getName] $gap_ss $gap_ff]
    lappend spare_gaps $gap
    incr spare_index
  }
  detailed_placement
  estimate_parasitics -placement
  set worst_gap 0.0
  dict for {group pins} $groups {
    lassign [spare_gap [lmap pin $pins { get_pins [$pin getName] }]] gap gap_ss gap_ff
    if {$gap > 0.25} { puts [format "cts: %s lies %+.3f ns from the mean at ss and %+.3f at ff" $group $gap_ss $gap_ff] }
    set worst_gap [expr {max($worst_gap, $gap)}]
  }
  puts [format "cts: %d spare flops, %d groups on leaf nets and %d behind spare gates, at most %.3f ns from the flops' mean at ss or ff" \
    [llength $spare_pins] $spare_direct $spare_index $worst_gap]
}

# Sizes of each memory branch for the arrival nearest the flops' mean at ss.
# The spare branches are hung first, so that the sizing sees the tree's
# final loads: the other order left four memory pins 0.205 to 0.250 ns off
# release 1.1's skews once routed.
set started_on [dict create]
# The derivative's branches have more starts each, and with one branch a
# start the read port of bank 3, sized late, found its higher starts taken
# and came 0.43 ns off release 1.1's skews; two branches may share a start.
set starts_per_net [expr {$derivative ? 2 : 1}]

# release 1.1's skews from each memory pin to its port's registers, and the
# clock arrivals of those registers here
if {$low_power} {
  source flow/memory_ports.tcl
  set reference_skews [dict create]
  set file [open flow/memory_skew_release_1_1.txt]
  foreach line [split [read $file] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 8 && [regexp {/clk[01]$} [lindex $fields 0]]} {
      dict set reference_skews [lindex $fields 0] [list [lrange $fields 3 4] [lrange $fields 6 7]]
    }
  }
  close $file
  if {[dict size $reference_skews] != 20} { error "cts: [dict size $reference_skews] memory pins in flow/memory_skew_release_1_1.txt, 20 expected" }

  proc memory_port_registers {pin_name} {
    regexp {^(.*)/clk([01])$} $pin_name -> memory_name port
    lassign [port_pins [[ord::get_db_block] findInst [string map {\\ {}} $memory_name]] $port] inputs outputs
    list [port_registers $inputs launch] [port_registers $outputs capture]
  }

  # largest distance of the pin's launch and capture skews from release 1.1's
  proc skew_gap {pin_name arrival registers} {
    global reference_skews
    if {![dict exists $reference_skews $pin_name]} { error "cts: no skews of release 1.1 for $pin_name" }
    set gap 0.0
    foreach group $registers base [dict get $reference_skews $pin_name] {
      if {![llength $group]} continue
      set arrivals [lmap name $group { get_property [clock_pin_of [get_cells $name]] arrival_max_rise }]
      set skews [list [expr {$arrival - [tcl::mathfunc::max {*}$arrivals]}] [expr {$arrival - [tcl::mathfunc::min {*}$arrivals]}]]
      foreach value $skews reference $base {
        if {![string is double -strict $reference]} { error "cts: release 1.1 gives no skew for $pin_name" }
        set gap [expr {max($gap, abs($value - $reference))}]
      }
    }
    return $gap
  }
}
foreach entry $memory_branches {
  lassign $entry tap tap_kind driver pin_name
  set tap_cell [get_cells [$tap getName]]
  set driver_cell [get_cells [$driver getName]]
  set pin [get_pins $pin_name]

  # The gate takes the driver's place, so its own delay is in the arrival.
  # Each branch is sized for the skews between its pin and the registers at
  # its port that release 1.1's layout has, and another branch's start is
  # skipped. The mean alone left the write port of bank 1 0.215 ns off
  # release 1.1's skew to its registers once routed.
  if {$low_power} {
    set port_registers [memory_port_registers $pin_name]
    set best ""
    set start_index 0
    foreach start [lindex $entry 4] {
      lassign $start net beside
      set taken [expr {[dict exists $started_on [$net getName]] ? [dict get $started_on [$net getName]] : 0}]
      if {$start_index == 0 || $taken < $starts_per_net} {
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect $net
        $tap setLocation {*}[$beside getLocation]
        estimate_parasitics -placement
        foreach tap_size {4 8 16} {
          replace_cell $tap_cell sky130_fd_sc_hd__${tap_kind}_$tap_size
          foreach gate_size {1 2 4} {
            replace_cell $driver_cell sky130_fd_sc_hd__sdlclkp_$gate_size
            set gap [skew_gap $pin_name [get_property $pin arrival_max_rise] $port_registers]
            if {$best eq "" || $gap < $best_gap} {
              set best [list $start_index $tap_size $gate_size]
              set best_gap $gap
            }
          }
        }
      }
      incr start_index
    }
    lassign $best start_index tap_size gate_size
    lassign [lindex $entry 4 $start_index] net beside
    dict incr started_on [$net getName]
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $net
    $tap setLocation {*}[$beside getLocation]
    estimate_parasitics -placement
    replace_cell $tap_cell sky130_fd_sc_hd__${tap_kind}_$tap_size
    replace_cell $driver_cell sky130_fd_sc_hd__sdlclkp_$gate_size
    set_dont_touch [list $tap_cell $driver_cell]
    puts [format "memory branch %s: start %d of %d, tap %s_%d, gate sdlclkp_%d, arrival at ss %.3f ns (%+.3f), skews %.3f off release 1.1's" \
      $pin_name [expr {$start_index + 1}] [llength [lindex $entry 4]] $tap_kind $tap_size $gate_size \
      [get_property $pin arrival_max_rise] [expr {[get_property $pin arrival_max_rise] - $mean}] \
      [skew_gap $pin_name [get_property $pin arrival_max_rise] $port_registers]]
    continue
  }

  set best ""
  foreach tap_size {4 8 16} {
    replace_cell $tap_cell sky130_fd_sc_hd__${tap_kind}_$tap_size
    foreach driver_size {2 4 8} {
      replace_cell $driver_cell sky130_fd_sc_hd__clkbuf_$driver_size
      set gap [expr {abs([get_property $pin arrival_max_rise] - $mean)}]
      if {$best eq "" || $gap < $best_gap} {
        set best [list $tap_size $driver_size]
        set best_gap $gap
      }
    }
  }
  lassign $best tap_size driver_size
  replace_cell $tap_cell sky130_fd_sc_hd__${tap_kind}_$tap_size
  replace_cell $driver_cell sky130_fd_sc_hd__clkbuf_$driver_size
  set_dont_touch [list $tap_cell $driver_cell]
}
if {$low_power} {
  detailed_placement
  estimate_parasitics -placement
}

# pclk root delay
# While shifting, the tester drives both clocks from one source, so every
# functional path between pclk and clk_core has a hold check in that mode.
# The pclk tree is about 0.8 ns shorter than the clk_core tree at ss, which
# cost some 800 hold buffers on those paths. Clock buffers are put in series
# at the pclk root until its flops' mean arrival reaches clk_core's.
set feed [[$block findBTerm pclk] getNet]
set port_x [expr {([[[$block findBTerm pclk] getBBox] xMin] + [[[$block findBTerm pclk] getBBox] xMax]) / 2}]
set port_y [[[$block findBTerm pclk] getBBox] yMax]
set target [mean_flop_arrival clk_core]
set delays 0
while {[mean_flop_arrival pclk] < $target - 0.08} {
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] clk_pclk_delay_$delays]
  set delayed [odb::dbNet_create $block clk_pclk_delayed_$delays]
  $delayed setSigType CLOCK
  foreach load [$feed getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $delayed
    }
  }
  [$delay findITerm A] connect $feed
  [$delay findITerm X] connect $delayed
  $delay setLocation $port_x [expr {$port_y + 5000}]
  $delay setPlacementStatus PLACED
  set feed $delayed
  detailed_placement
  estimate_parasitics -placement
  incr delays
  if {$delays > 12} { error "cts: pclk needs over 12 root buffers" }
}
set_dont_touch [get_cells clk_pclk_delay_*]
puts [format "cts: %d buffers at the pclk root; flops' mean arrival at ss %.3f ns for pclk, %.3f for clk_core" \
  $delays [mean_flop_arrival pclk] $target]
report_cts -out_file $out_dir/cts.rpt

# Repair after the tree
# Routed wires came out up to 10% slower than the estimates, so the repair
# of slew and load keeps a fifth of each limit in hand.
read_constraints_again
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -hold -setup_margin 0.2 -hold_margin 0.05
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scenes cts

write_db $out_dir/cts.odb
