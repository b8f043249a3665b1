# Timing budget of the 90 MHz grade: a routed database of release 1.1 timed at
# the slow corner with the grade's constraints (CORE_PERIOD_NS, set by make).
# Every endpoint with negative setup, recovery or clock-gating slack in the
# functional mode is listed with its start point, unit and the path's cells;
# endpoints within NEAR_NS of zero are listed as near.

foreach name {DB SPEF REPORT KIT_DIR CORE_PERIOD_NS} {
  if {![info exists ::env($name)]} { error "grade_budget: $name is not set" }
}
set near_ns [expr {[info exists ::env(NEAR_NS)] ? $::env(NEAR_NS) : 0.3}]
set corner ss_100C_1v60
set sram sky130_sram_1kbyte_1rw1r_32x256_8
if {![file exists $::env(SPEF)]} { error "grade_budget: no parasitics $::env(SPEF)" }

read_db $::env(DB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(KIT_DIR)/sram/lib/${sram}_TT_1p8V_25C.lib
set ::clock_tree_built 1
read_sdc constraints/lungfish_ura_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

set period [get_property [get_clocks clk_core] period]
if {abs($period - $::env(CORE_PERIOD_NS)) > 0.0005} {
  error "grade_budget: clk_core period $period, not $::env(CORE_PERIOD_NS)"
}

proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> unit]} { return $unit }
  return top
}

# kind of check at an endpoint pin
proc check_kind {pin} {
  set name [get_property $pin lib_pin_name]
  switch -glob -- $name {
    RESET_B - SET_B { return recovery }
    GATE { return gating }
    default { return setup }
  }
}

set report [open $::env(REPORT) w]
puts $report "# grade budget: clk_core $period ns, mode func, corner $corner, database $::env(DB)"
puts $report "# columns: kind slack_ns unit endpoint start data_delay_ns cells"

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $near_ns -sort_by_slack]
set negative 0
set near 0
array set unit_count {}
array set kind_count {}
foreach path $paths {
  set slack [get_property $path slack]
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set end_name [get_full_name $end]
  set start_name [get_full_name $start]
  if {[get_property $end direction] eq "output" && [llength [get_ports -quiet $end_name]]} {
    set kind output
  } else {
    set kind [check_kind $end]
  }
  set points [get_property $path points]
  set cells 0
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![llength [get_ports -quiet [get_full_name $pin]]]} { incr cells }
  }
  set arrival [get_property $path arrival]
  set label [expr {$slack < 0 ? "NEG" : "near"}]
  if {$slack < 0} { incr negative } else { incr near }
  set unit [unit_of $end_name]
  if {![info exists kind_count($kind)]} { set kind_count($kind) 0 }
  incr kind_count($kind)
  if {$slack < 0} {
    if {![info exists unit_count($unit)]} { set unit_count($unit) 0 }
    incr unit_count($unit)
  }
  puts $report [format "%s %-8s %7.3f %-14s %s <- %s arrival %.3f cells %d" $label $kind $slack $unit \
    $end_name $start_name $arrival $cells]
}
puts $report "# negative endpoints: $negative; near (0 to $near_ns ns): $near"
foreach kind [lsort [array names kind_count]] {
  puts $report "# $kind endpoints listed: $kind_count($kind)"
}
foreach unit [lsort [array names unit_count]] {
  puts $report "# negative in $unit: $unit_count($unit)"
}

# the worst paths in full, one per unit among the negative endpoints
set shown {}
foreach path $paths {
  if {[get_property $path slack] >= 0} { break }
  set end_name [get_full_name [get_property $path endpoint]]
  set unit [unit_of $end_name]
  if {[lsearch -exact $shown $unit] >= 0} { continue }
  lappend shown $unit
  with_output_to_variable text {
    report_checks -path_delay max -to [get_property $path endpoint] \
      -format full_clock_expanded -fields {fanout cap slew} -digits 3
  }
  puts $report "\n## worst path into $unit\n$text"
}
close $report
puts "grade_budget: $negative negative endpoints, $near near, at clk_core $period ns"

# The worst slack of each kind of endpoint, negative or not, so that the list
# shows that recovery and clock-gate enables were timed
set report [open $::env(REPORT) a]
puts $report "\n## worst slack by kind of endpoint"
set kinds [list \
  recovery [get_pins -hierarchical -quiet -filter "lib_pin_name == RESET_B || lib_pin_name == SET_B"] \
  "clock-gate enable" [get_pins -hierarchical -quiet -filter "lib_pin_name == GATE"] \
  "memory input" [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram"] -filter "direction == input"] \
  "east output" [get_ports {blk_valid blk_first blk_last blk_abort blk_clear blk_data* blk_flow* blk_keyseq* blk_bytes*}] \
  "west output" [get_ports seg_ready] \
  "all endpoints" {}]
foreach {kind pins} $kinds {
  if {$kind ne "all endpoints" && [llength $pins] == 0} { error "grade_budget: no pins for $kind" }
  set options [expr {$kind eq "all endpoints" ? {} : [list -to $pins]}]
  set path ""
  foreach candidate [find_timing_paths -path_delay max {*}$options -group_path_count 1] {
    if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
  }
  if {$path eq ""} { error "grade_budget: no path for $kind" }
  puts $report [format "%-18s %7.3f ns at %s <- %s" $kind [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
close $report
