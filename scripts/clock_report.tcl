# Clock tree report of one mode at one corner, failing on a pin over the slew
# limit or on a spare flop more than 0.3 ns from its clock's mean flop arrival

# SPEF and SDC are optional: without SPEF the wires are estimated, and SDC
# stands in for the mode's own constraints.
foreach name {DB MODE CORNER REPORT PLATFORM_DIR KIT_DIR} {
  if {![info exists ::env($name)]} { error "clock_report: $name is not set" }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set sram sky130_sram_1kbyte_1rw1r_32x256_8

read_db $::env(DB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(KIT_DIR)/sram/lib/${sram}_TT_1p8V_25C.lib

# Limits on clock paths are taken as the constraints set them, on the way in.
set clock_path_limits {}
rename set_max_transition set_max_transition_of_tool
proc set_max_transition {args} {
  global clock_path_limits
  if {[lsearch -exact $args -clock_path] >= 0} {
    set values [lmap word $args { expr {[string is double -strict $word] ? $word : [continue]} }]
    if {[llength $values] != 1} { error "clock_report: cannot read set_max_transition $args" }
    lappend clock_path_limits [lindex $values 0]
  }
  uplevel 1 [list set_max_transition_of_tool {*}$args]
}
set ::clock_tree_built 1
if {[info exists ::env(SDC)]} {
  read_sdc $::env(SDC)
} else {
  read_sdc constraints/lungfish_ura_$mode.sdc
  if {[info exists ::env(FLOWS)] && $::env(FLOWS) eq "64"} { read_sdc constraints/lungfish_ura_64_spares.sdc }
}
rename set_max_transition {}
rename set_max_transition_of_tool set_max_transition
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} { error "clock_report: no parasitics $::env(SPEF)" }
  read_spef $::env(SPEF)
  set wires "extracted ($::env(SPEF))"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from the placement"
}

set limit ""
if {[llength $clock_path_limits]} {
  set limit [tcl::mathfunc::min {*}$clock_path_limits]
}

# Pins of each tree, from the clock port through buffers, inverters and
# clock gates to the flops, latches and memories.
set block [ord::get_db_block]
proc tree_pins {port_name} {
  global block
  set tree {}
  set sinks {}
  set nets [list [[$block findBTerm $port_name] getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach pin [$net getITerms] {
      set cell [$pin getInst]
      set name "[$cell getName]/[[$pin getMTerm] getName]"
      lappend tree $name
      if {![$pin isInputSignal]} continue
      set master [$cell getMaster]
      set kind [[$cell getMaster] getName]
      if {[$master isBlock] || [regexp {__(sdf|df|dl)} $kind]} {
        lappend sinks $name
        continue
      }
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend tree "[$cell getName]/[[$output getMTerm] getName]"
          lappend nets [$output getNet]
        }
      }
    }
  }
  list [lsort -unique $tree] $sinks
}

proc summary {values} {
  set values [lsort -real $values]
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  list $count [lindex $values 0] $mean [lindex $values end]
}

set report [open $::env(REPORT) w]
puts $report "clock tree, mode $mode, corner $corner, wires $wires"
if {$limit eq ""} {
  puts $report "slew limit on clock paths: none in the constraints"
} else {
  puts $report [format "slew limit on clock paths: %.3f ns" $limit]
}

# A spare flop that an ECO takes into use must time like the flops around
# it, so each lies within this of its clock's mean flop arrival.
set spare_bound 0.3

set over 0
set spare_faults 0
foreach clock {clk_core pclk} {
  lassign [tree_pins $clock] tree sinks
  set flops {}
  set memories {}
  set spares [dict create]
  set stopped [dict create]
  set worst_sink 0.0
  set worst_sink_pin ""
  foreach name $sinks {
    set pin [get_pins $name]
    set slew [get_property $pin slew_max]
    if {$slew > $worst_sink} {
      set worst_sink $slew
      set worst_sink_pin $name
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set clocked [expr {[string is double -strict $late] && [string is double -strict $early]
      && abs($late) < 1e6 && abs($early) < 1e6}]
    set arrival [expr {$clocked ? ($late + $early) / 2 : "none"}]
    if {!$clocked && ![string match spare_* $name]} { error "clock_report: no clock arrives at $name" }
    if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
      lappend memories [list $name $arrival]
    } elseif {[regexp {^(spare_\d+)_} $name -> group]} {
      # A spare clock gate stops its flops' clock in the functional mode
      # (enable tied low, test enable off); scan shift opens it.
      if {$clocked} {
        dict lappend spares $group $arrival
      } else {
        dict set stopped $group 1
      }
    } else {
      lappend flops $arrival
    }
  }
  lassign [summary $flops] count earliest mean latest
  puts $report ""
  puts $report "$clock"
  puts $report [format "  flops and latches  %6d  insertion %.3f to %.3f ns, mean %.3f, spread %.3f ns" \
    $count $earliest $latest $mean [expr {$latest - $earliest}]]
  foreach entry $memories {
    lassign $entry name arrival
    puts $report [format "  memory %-48s insertion %.3f ns, %+.3f from the flops' mean" $name $arrival [expr {$arrival - $mean}]]
  }
  if {[dict size $spares]} {
    set offsets {}
    dict for {group arrivals} $spares {
      set low [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}]
      set high [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
      lappend offsets $low $high
      set flag [expr {max(abs($low), abs($high)) > $spare_bound ? "FAR " : ""}]
      if {$flag ne ""} { incr spare_faults }
      puts $report [format "  %sspare group %-10s flops %d  insertion %.3f to %.3f ns, %+.3f to %+.3f from the flops' mean" \
        $flag $group [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $low $high]
    }
    puts $report [format "  spare groups %d  flops %+.3f to %+.3f ns from the flops' mean (bound %.1f ns)" \
      [dict size $spares] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $spare_bound]
  }
  if {[dict size $stopped]} {
    puts $report [format "  spare groups %d  clock stopped by their spare gates in this mode" [dict size $stopped]]
  }
  with_output_to_variable skew { report_clock_skew -clocks $clock -digits 3 }
  foreach line [split [string trim $skew] \n] { puts $report "  | $line" }

  set worst 0.0
  set worst_pin ""
  foreach name $tree {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$limit ne "" && $slew > $limit} {
      if {$over < 200} { puts $report [format "  OVER %-60s slew %.3f ns" $name $slew] }
      incr over
    }
  }
  puts $report [format "  clock pins %6d  worst slew %.3f ns at %s" [llength $sinks] $worst_sink $worst_sink_pin]
  puts $report [format "  tree pins  %6d  worst slew %.3f ns at %s" [llength $tree] $worst $worst_pin]
}
if {$over} { puts $report "\n$over pins over the limit" }
if {$spare_faults} { puts $report "\n$spare_faults spare groups with a flop over $spare_bound ns from the mean" }
close $report

set file [open $::env(REPORT)]
puts [read $file]
close $file
if {$over} {
  error "clock_report: $over clock pins over the slew limit in mode $mode at $corner"
}
if {$spare_faults} {
  error "clock_report: $spare_faults spare groups with a flop over $spare_bound ns from the mean in mode $mode at $corner"
}
