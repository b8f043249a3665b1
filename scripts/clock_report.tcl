# Clock tree report of one mode at one corner, failing on a pin over the slew limit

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

set over 0
foreach clock {clk_core pclk} {
  lassign [tree_pins $clock] tree sinks
  set flops {}
  set memories {}
  set worst_sink 0.0
  set worst_sink_pin ""
  foreach name $sinks {
    set pin [get_pins $name]
    set slew [get_property $pin slew_max]
    if {$slew > $worst_sink} {
      set worst_sink $slew
      set worst_sink_pin $name
    }
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
      lappend memories [list $name $arrival]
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
close $report

set file [open $::env(REPORT)]
puts [read $file]
close $file
if {$over} {
  error "clock_report: $over clock pins over the slew limit in mode $mode at $corner"
}
