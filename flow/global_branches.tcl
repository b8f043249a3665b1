# Spare and memory branches on the global routes (64-flow derivative)
#
# Spare branches. The tree stage chooses each spare branch's start and sizes on placement
# estimates, and the first layout with spare gates came out routed 0.12 ns
# earlier at ss than those estimates on average, and up to 0.35 ns earlier
# on branches of 1.2 to 1.5 mm with three repeaters: three groups lay over
# 0.3 ns before the flops' mean. On the global routes each gated branch's
# gate, repeaters and driver are therefore sized again, for the arrival of
# its flops nearest the functional flops' mean at ss and at ff. Only sizes
# change here, so the routes stay; the stage's detailed placement and
# incremental global route take up the new widths.

set block [ord::get_db_block]

# mean clock arrival of the clk_core flops, spare flops aside
proc spare_flop_mean {property} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set name [get_full_name [$pin instance]]
    if {[[[[ord::get_db_block] findInst $name] getMaster] isBlock] || [string match spare_* $name]} continue
    set sum [expr {$sum + [get_property $pin $property]}]
    incr count
  }
  expr {$sum / $count}
}

# largest distance of a group's flops from the means at ss and at ff
proc spare_branch_gap {pins mean_ss mean_ff} {
  set gap 0.0
  foreach pin $pins {
    set gap [expr {max($gap, abs([get_property $pin arrival_max_rise] - $mean_ss),
      abs([get_property $pin arrival_min_rise] - $mean_ff))}]
  }
  return $gap
}

# the driver of a net's cell, or ""
proc spare_driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getInst] }
  }
  return ""
}

set mean_ss [spare_flop_mean arrival_max_rise]
set mean_ff [spare_flop_mean arrival_min_rise]
set spare_branch_flops {}
set resized 0
set worst_before 0.0
set worst_after 0.0
foreach gate [$block getInsts] {
  if {![regexp {^(spare_\d+)_gate$} [$gate getName] -> group]} continue
  set flops [lmap name {flop0 flop1} { get_pins ${group}_$name/CLK }]
  lappend spare_branch_flops $flops

  # the branch from the flops back to the gate: driver, repeaters, tap
  set driver [spare_driver_of [[[$block findInst ${group}_flop0] findITerm CLK] getNet]]
  set repeaters {}
  set cell [spare_driver_of [[$driver findITerm A] getNet]]
  while {$cell ne "" && [string match clk_spare_repeater_* [$cell getName]]} {
    lappend repeaters $cell
    set cell [spare_driver_of [[$cell findITerm A] getNet]]
  }
  if {$cell eq "" || ![string match clk_spare_tap_* [$cell getName]]} {
    error "spare branches: no tap found behind [$driver getName] of $group"
  }
  set gate_cell [get_cells [$gate getName]]
  set driver_cell [get_cells [$driver getName]]
  set repeater_cells [lmap repeater $repeaters { get_cells [$repeater getName] }]
  unset_dont_touch [list $gate_cell $driver_cell {*}$repeater_cells]
  set sizes_before [list [[$gate getMaster] getName] [[$driver getMaster] getName] \
    [lmap repeater $repeaters { [$repeater getMaster] getName }]]
  set gap_before [spare_branch_gap $flops $mean_ss $mean_ff]

  # Repeaters keep clkbuf_8 unless the branch is early; smaller ones slow the
  # long wire's edge. Sizes are held to a slew of 0.5 ns at the driver and
  # the flops at ss (limit 0.75), or, where none is, to the smallest slew.
  set best ""
  set sharpest ""
  foreach repeater_size [expr {[llength $repeaters] ? {8 4} : {8}}] {
    foreach cell $repeater_cells { replace_cell $cell sky130_fd_sc_hd__clkbuf_$repeater_size }
    foreach gate_size {1 2 4} {
      replace_cell $gate_cell sky130_fd_sc_hd__sdlclkp_$gate_size
      foreach driver_size {1 2 4 8 16} {
        replace_cell $driver_cell sky130_fd_sc_hd__clkbuf_$driver_size
        set slew [get_property [get_pins [$driver getName]/A] slew_max]
        foreach pin $flops { set slew [expr {max($slew, [get_property $pin slew_max])}] }
        set gap [spare_branch_gap $flops $mean_ss $mean_ff]
        if {$sharpest eq "" || $slew < $sharpest_slew} {
          set sharpest [list $repeater_size $gate_size $driver_size]
          set sharpest_slew $slew
          set sharpest_gap $gap
        }
        if {$slew > 0.5} continue
        if {$best eq "" || $gap < $best_gap} {
          set best [list $repeater_size $gate_size $driver_size]
          set best_gap $gap
        }
      }
    }
  }
  if {$best eq ""} {
    puts [format "spare branches: %s keeps no slew within 0.5 ns, %.3f ns at best" $group $sharpest_slew]
    set best $sharpest
    set best_gap $sharpest_gap
  }
  lassign $best repeater_size gate_size driver_size
  foreach cell $repeater_cells { replace_cell $cell sky130_fd_sc_hd__clkbuf_$repeater_size }
  replace_cell $gate_cell sky130_fd_sc_hd__sdlclkp_$gate_size
  replace_cell $driver_cell sky130_fd_sc_hd__clkbuf_$driver_size

  # Sizes move a branch by some 0.05 ns at most, and a branch that starts
  # on a tree net too high for the global routes stays early. Such a branch
  # gets a clock delay cell beside its driver, where that brings its flops
  # nearer the mean; the cell's short input wire is routed with the stage's
  # incremental global route.
  set delayed ""
  set kept_driver [regsub {.*_} [[$driver getMaster] getName] {}]
  if {$best_gap > 0.12 && [get_property [lindex $flops 0] arrival_max_rise] < $mean_ss} {
    set feed [[$driver findITerm A] getNet]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s15_1] \
      clk_spare_delay_$group]
    set delayed_net [odb::dbNet_create $block clk_spare_delayed_$group]
    $delayed_net setSigType CLOCK
    [$driver findITerm A] disconnect
    [$delay findITerm A] connect $feed
    [$delay findITerm X] connect $delayed_net
    [$driver findITerm A] connect $delayed_net
    $delay setLocation {*}[$driver getLocation]
    $delay setPlacementStatus PLACED
    set delay_cell [get_cells [$delay getName]]
    set delay_best ""
    foreach master {clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s50_1} {
      replace_cell $delay_cell sky130_fd_sc_hd__$master
      foreach driver_size {1 2 4 8 16} {
        replace_cell $driver_cell sky130_fd_sc_hd__clkbuf_$driver_size
        set gap [spare_branch_gap $flops $mean_ss $mean_ff]
        if {$delay_best eq "" || $gap < $delay_gap} {
          set delay_best [list $master $driver_size]
          set delay_gap $gap
        }
      }
    }
    if {$delay_gap < $best_gap - 0.02} {
      lassign $delay_best master driver_size
      replace_cell $delay_cell sky130_fd_sc_hd__$master
      replace_cell $driver_cell sky130_fd_sc_hd__clkbuf_$driver_size
      set best_gap $delay_gap
      set delayed " and $master"
      lappend repeater_cells $delay_cell
    } else {
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $feed
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delayed_net
      replace_cell $driver_cell sky130_fd_sc_hd__clkbuf_$kept_driver
    }
  }
  set_dont_touch [list $gate_cell $driver_cell {*}$repeater_cells]
  set sizes_after [list [[$gate getMaster] getName] [[$driver getMaster] getName] \
    [lmap repeater $repeaters { [$repeater getMaster] getName }] $delayed]
  if {$sizes_after ne $sizes_before} { incr resized }
  set worst_before [expr {max($worst_before, $gap_before)}]
  set worst_after [expr {max($worst_after, $best_gap)}]
  puts [format "spare branches: %s, %d repeaters, sdlclkp_%d, driver clkbuf_%d, repeaters clkbuf_%d%s, %.3f ns off the mean (%.3f before)" \
    $group [llength $repeaters] $gate_size [regsub {.*_} [[$driver getMaster] getName] {}] $repeater_size $delayed $best_gap $gap_before]
}
puts [format "spare branches: %d of the gated branches resized on the global routes, spare flops at most %.3f ns off the mean at ss or ff (%.3f before)" \
  $resized $worst_after $worst_before]

# Memory branches. The tree stage sized each memory branch (tap and gate)
# on placement estimates for release 1.1's skews from the memory pin to its
# port registers, and every pin came within 0.079 ns of them there. Routed,
# the long branches came out earlier, as the spare branches did, and five
# pins lay 0.22 to 0.27 ns off at ss. The tap and gate of each branch are
# therefore sized again here on the global routes, from the same start, and
# a branch that stays over 0.12 ns off gets a clock delay cell.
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
if {[dict size $reference_skews] != 20} { error "memory branches: [dict size $reference_skews] memory pins in flow/memory_skew_release_1_1.txt, 20 expected" }

# largest distance of a pin's launch and capture skews from release 1.1's
proc memory_branch_gap {pin_name registers} {
  global reference_skews
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  set gap 0.0
  foreach group $registers base [dict get $reference_skews $pin_name] {
    if {![llength $group]} continue
    set arrivals [lmap name $group { get_property [clock_pin_of [get_cells $name]] arrival_max_rise }]
    set skews [list [expr {$arrival - [tcl::mathfunc::max {*}$arrivals]}] [expr {$arrival - [tcl::mathfunc::min {*}$arrivals]}]]
    foreach value $skews reference $base {
      set gap [expr {max($gap, abs($value - $reference))}]
    }
  }
  return $gap
}

# The branches hang on one tree, so a tap sized later moves the arrivals
# under the tree nets that it shares: on the first layout sized so, a pin
# sized to 0.120 ns stood 0.286 ns off once every branch had been sized.
# The branches are therefore sized in two passes, the second from the
# first's sizes.
set memory_branch_pins {}
set memory_registers [dict create]
set resized 0
set worst_before ""
set worst_after 0.0
foreach pass {1 2} {
  set worst_after 0.0
  foreach tap [$block getInsts] {
    if {![string match clk_memory_tap_* [$tap getName]]} continue
    regexp {__(clkbuf|clkinv)_\d+$} [[$tap getMaster] getName] -> tap_kind
    set output [$tap findITerm [expr {$tap_kind eq "clkinv" ? "Y" : "X"}]]
    set branch_net [$output getNet]
    set gate ""
    foreach load [$branch_net getITerms] {
      if {[$load isInputSignal]} { set gate [$load getInst] }
    }
    set delay_cell ""
    if {[string match clk_memory_delay_* [$gate getName]]} {
      set delay_cell [get_cells [$gate getName]]
      foreach load [[[$gate findITerm X] getNet] getITerms] {
        if {[$load isInputSignal]} { set gate [$load getInst] }
      }
    }
    set pin_name ""
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
        set pin_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
    if {$pin_name eq "" || ![string match sky130_fd_sc_hd__sdlclkp_* [[$gate getMaster] getName]]} {
      error "memory branches: [$tap getName] does not feed a memory port's gate"
    }
    set pin_name [string map {[ \\[ ] \\]} [string map {\\ {}} $pin_name]]
    if {![dict exists $memory_registers $pin_name]} {
      regexp {^(.*)/clk([01])$} $pin_name -> memory_name port
      lassign [port_pins [$block findInst [string map {\\ {}} $memory_name]] $port] inputs outputs
      dict set memory_registers $pin_name [list [port_registers $inputs launch] [port_registers $outputs capture]]
      lappend memory_branch_pins [list $pin_name [dict get $memory_registers $pin_name]]
    }
    set registers [dict get $memory_registers $pin_name]

    set tap_cell [get_cells [$tap getName]]
    set gate_cell [get_cells [$gate getName]]
    unset_dont_touch [list $tap_cell $gate_cell {*}$delay_cell]
    set sizes_before [list [[$tap getMaster] getName] [[$gate getMaster] getName] \
      [expr {$delay_cell eq "" ? "" : [get_property $delay_cell ref_name]}]]
    set gap_before [memory_branch_gap $pin_name $registers]
    if {$pass == 1} { set worst_before [expr {$worst_before eq "" ? $gap_before : max($worst_before, $gap_before)}] }

    # Sizes of tap and gate, and of the delay cell where the branch has one.
    # They are held to a slew of 0.5 ns at the gate's clock pin at ss (limit
    # 0.75), or, where none is, to the smallest slew: a weak tap on a
    # 1.6 mm branch to a write port, sized for its late skew alone, reached
    # 1.26 ns once routed.
    set masters [expr {$delay_cell eq "" ? {{}} : {clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s50_1}}]
    set gate_clock [get_pins [$gate getName]/CLK]
    set best ""
    set sharpest ""
    foreach master $masters {
      if {$master ne ""} { replace_cell $delay_cell sky130_fd_sc_hd__$master }
      foreach tap_size {4 8 16} {
        replace_cell $tap_cell sky130_fd_sc_hd__${tap_kind}_$tap_size
        foreach gate_size {1 2 4} {
          replace_cell $gate_cell sky130_fd_sc_hd__sdlclkp_$gate_size
          set gap [memory_branch_gap $pin_name $registers]
          set slew [get_property $gate_clock slew_max]
          if {$sharpest eq "" || $slew < $sharpest_slew} {
            set sharpest [list $master $tap_size $gate_size]
            set sharpest_slew $slew
            set sharpest_gap $gap
          }
          if {$slew > 0.5} continue
          if {$best eq "" || $gap < $best_gap} {
            set best [list $master $tap_size $gate_size]
            set best_gap $gap
          }
        }
      }
    }
    if {$best eq ""} {
      puts [format "memory branches: %s keeps no slew within 0.5 ns, %.3f ns at best" $pin_name $sharpest_slew]
      set best $sharpest
      set best_gap $sharpest_gap
    }
    lassign $best master tap_size gate_size
    if {$master ne ""} { replace_cell $delay_cell sky130_fd_sc_hd__$master }
    replace_cell $tap_cell sky130_fd_sc_hd__${tap_kind}_$tap_size
    replace_cell $gate_cell sky130_fd_sc_hd__sdlclkp_$gate_size

    # A branch that sizes cannot bring within 0.12 ns gets a clock delay
    # cell ahead of its gate, beside the memory pin, where that brings it
    # nearer.
    if {$best_gap > 0.12 && $delay_cell eq ""} {
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s15_1] \
        clk_memory_delay_[regsub {^clk_memory_tap_} [$tap getName] {}]]
      set delayed_net [odb::dbNet_create $block clk_memory_delayed_[regsub {^clk_memory_tap_} [$tap getName] {}]]
      $delayed_net setSigType CLOCK
      [$gate findITerm CLK] disconnect
      [$delay findITerm A] connect $branch_net
      [$delay findITerm X] connect $delayed_net
      [$gate findITerm CLK] connect $delayed_net
      $delay setLocation {*}[$gate getLocation]
      $delay setPlacementStatus PLACED
      set candidate [get_cells [$delay getName]]
      set delay_input [get_pins [$delay getName]/A]
      set delay_best ""
      foreach master {clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s50_1} {
        replace_cell $candidate sky130_fd_sc_hd__$master
        foreach tap_size {4 8 16} {
          replace_cell $tap_cell sky130_fd_sc_hd__${tap_kind}_$tap_size
          foreach gate_size {1 2 4} {
            replace_cell $gate_cell sky130_fd_sc_hd__sdlclkp_$gate_size
            set gap [memory_branch_gap $pin_name $registers]
            if {[get_property $delay_input slew_max] > 0.5 || [get_property $gate_clock slew_max] > 0.5} continue
            if {$delay_best eq "" || $gap < $delay_gap} {
              set delay_best [list $master $tap_size $gate_size]
              set delay_gap $gap
            }
          }
        }
      }
      if {$delay_best ne "" && $delay_gap < $best_gap - 0.02} {
        lassign $delay_best master tap_size gate_size
        replace_cell $candidate sky130_fd_sc_hd__$master
        set best_gap $delay_gap
        set delay_cell $candidate
      } else {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $branch_net
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delayed_net
        lassign $best master tap_size gate_size
      }
      replace_cell $tap_cell sky130_fd_sc_hd__${tap_kind}_$tap_size
      replace_cell $gate_cell sky130_fd_sc_hd__sdlclkp_$gate_size
    }
    set_dont_touch [list $tap_cell $gate_cell {*}$delay_cell]
    set sizes_after [list [[$tap getMaster] getName] [[$gate getMaster] getName] \
      [expr {$delay_cell eq "" ? "" : [get_property $delay_cell ref_name]}]]
    if {$sizes_after ne $sizes_before} { incr resized }
    set worst_after [expr {max($worst_after, $best_gap)}]
    puts [format "memory branches, pass %d: %s, tap %s_%d, gate sdlclkp_%d%s, skews %.3f ns off release 1.1's at ss (%.3f before)" \
      $pass $pin_name $tap_kind $tap_size $gate_size \
      [expr {$delay_cell ne "" ? " after [regsub {^sky130_fd_sc_hd__} [get_property $delay_cell ref_name] {}]" : ""}] \
      $best_gap $gap_before]
  }
}
puts [format "memory branches: %d sizings changed in two passes on the global routes, skews at most %.3f ns off release 1.1's at ss as sized (%.3f before)" \
  $resized $worst_after $worst_before]

# the worst spare and memory gaps again, after the stage's repair
proc report_branch_gaps {label} {
  global spare_branch_flops memory_branch_pins
  set mean_ss [spare_flop_mean arrival_max_rise]
  set mean_ff [spare_flop_mean arrival_min_rise]
  set spare_worst 0.0
  foreach flops $spare_branch_flops { set spare_worst [expr {max($spare_worst, [spare_branch_gap $flops $mean_ss $mean_ff])}] }
  set memory_worst 0.0
  foreach entry $memory_branch_pins {
    lassign $entry pin_name registers
    set gap [memory_branch_gap $pin_name $registers]
    if {$gap > 0.12} { puts [format "branches %s: %s %.3f ns off release 1.1's skews at ss" $label $pin_name $gap] }
    set memory_worst [expr {max($memory_worst, $gap)}]
  }
  puts [format "branches %s: gated spare flops at most %.3f ns off the mean at ss or ff, memory pins %.3f ns off release 1.1's skews at ss" \
    $label $spare_worst $memory_worst]
}
report_branch_gaps "on the global routes, sized"
