# Checks of the placed design in one mode (MODE is func or shift)
source flow/kit.tcl
set mode $::env(MODE)

read_db $::env(PLACE_DB)
read_timing_views

# Constraints: every name matches (read_constraints stops otherwise) and every
# endpoint is constrained.
read_constraints constraints/lungfish_ura_$mode.sdc
set faults 0
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $setup_report] ne ""} {
  puts "FAULT $mode: check_setup\n$setup_report"
  incr faults
}

if {$mode eq "func"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]

  # Macros: placed and fixed, inside the core, on the grid, not turned by 90
  # degrees (their pins are on met3 and met4 along the faces), no overlap.
  set boxes {}
  foreach macro [macro_instances] {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
      puts "FAULT macro $name is [$macro getPlacementStatus], not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "FAULT macro $name lies outside the core"
      incr faults
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} {
      puts "FAULT macro $name is off the manufacturing grid"
      incr faults
    }
    if {[$macro getOrient] ni {R0 MX MY R180}} {
      puts "FAULT macro $name is turned to [$macro getOrient]"
      incr faults
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "FAULT macros $name and $other overlap"
        incr faults
      }
    }
    lappend boxes $name $box
  }
  if {[catch {check_placement -verbose} message]} {
    puts "FAULT placement: $message"
    incr faults
  }

  # Supplies: every supply pin on a supply net, and each net one whole grid.
  foreach cell [$block getInsts] {
    foreach pin [$cell getITerms] {
      if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$pin getMTerm] getSigType]} {
        puts "FAULT supply pin [$cell getName]/[[$pin getMTerm] getName] is not on a supply net of its kind"
        incr faults
      }
    }
  }
  foreach net {VPWR VGND} {
    if {[catch {check_power_grid -net $net} message]} {
      puts "FAULT grid $net: $message"
      incr faults
    }
  }
}

if {$faults} {
  error "checks ($mode): $faults faults"
}
puts "checks ($mode): clean"
