# Worst paths of one mode at one corner, as short lines for the sign-off record

foreach name {DB MODE CORNER SPEF REPORT KIT_DIR} {
  if {![info exists ::env($name)]} { error "worst_paths: $name is not set" }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set sram sky130_sram_1kbyte_1rw1r_32x256_8
if {![file exists $::env(SPEF)]} { error "worst_paths: no parasitics $::env(SPEF)" }

read_db $::env(DB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(KIT_DIR)/sram/lib/${sram}_TT_1p8V_25C.lib
set ::clock_tree_built 1
read_sdc constraints/lungfish_ura_$mode.sdc
if {[info exists ::env(FLOWS)] && $::env(FLOWS) eq "64"} { read_sdc constraints/lungfish_ura_64_spares.sdc }
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Sections
# Each is a name, the check, and the options that pick its paths. Shift mode
# gives the east ports no delays, so they have no paths to report there.
set payload_banks [get_cells -hierarchical -filter "ref_name == $sram && full_name =~ u_payload*"]
set payload_read [get_pins -of_objects $payload_banks -filter "direction == output"]
set east_outputs [get_ports {blk_data*}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set sections [list \
  [list "worst setup" max {}] \
  [list "worst hold" min {}] \
  [list "payload read" max [list -through $payload_read]] \
  [list "apb in setup" max [list -from $apb_inputs]] \
  [list "apb in hold" min [list -from $apb_inputs]] \
  [list "apb out setup" max [list -to $apb_outputs]] \
  [list "apb out hold" min [list -to $apb_outputs]]]
if {$mode eq "func"} {
  lappend sections \
    [list "blk_data out setup" max [list -to $east_outputs]] \
    [list "blk_data out hold" min [list -to $east_outputs]] \
    [list "blk_credit in setup" max [list -from [get_ports blk_credit]]] \
    [list "blk_credit in hold" min [list -from [get_ports blk_credit]]]
}

# Budgets inside the block, from the specification and the architecture. The
# payload read starts at the falling edge and needs 4.23 ns after it; the east
# ports keep what the 8.7 ns outside leaves of the period.
set core_period [get_property [get_clocks clk_core] period]
set east_inside [expr {$core_period - 8.7}]
set budgets [list "payload read" [expr {$core_period / 2.0 + 4.233}] \
  "blk_data out setup" $east_inside "blk_credit in setup" $east_inside]

# The worst path of a section, reported in full with its clock branches
proc worst_path_report {check options} {
  set paths [find_timing_paths -path_delay $check -group_path_count 200 -endpoint_path_count 1 {*}$options]
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  if {$worst eq ""} { return "" }
  set start [get_property $worst startpoint]
  set end [get_property $worst endpoint]
  set through {}
  set index [lsearch -exact $options -through]
  if {$index >= 0} { set through [list -through [lindex $options [expr {$index + 1}]]] }
  with_output_to_variable text {
    report_checks -path_delay $check -from $start -to $end {*}$through \
      -format full_clock_expanded -fields {input_pins fanout cap slew} -digits 3
  }
  list [get_full_name $start] [get_full_name $end] [get_property $worst slack] $text
}

# Splits the report into launch clock, data and capture clock. A pin line
# with fanout and load is a driver, so its delay is a cell's; any other pin
# line is the wire into that pin.
proc path_figures {text start} {
  set edges {}
  set part launch
  set launch_pin 0.0
  set capture_pin 0.0
  set external 0.0
  set pessimism 0.0
  set bound ""
  set data_cell 0.0
  set data_cells 0
  set data_wire 0.0
  set worst_cell 0.0
  set worst_cell_name ""
  set arrival ""
  set lines 0
  foreach line [split $text \n] {
    if {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
      lappend edges $time
      if {[llength $edges] == 2} { set part capture }
      continue
    }
    if {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+(?:[\^v]\s+)?(input|output) external delay} $line -> delay time]} {
      set external $delay
      if {$part eq "launch"} { set part data }
      continue
    }
    if {[regexp {^\s*([-\d.]+)\s+[-\d.]+\s+(max|min)_delay$} [string trimright $line] -> bound]} {
      set part capture
      continue
    }
    if {[regexp {^\s*([-\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism} $line -> delay]} {
      set pessimism $delay
      continue
    }
    if {[regexp {^\s*([-\d.]+)\s+data arrival time} $line -> time]} {
      if {$arrival eq ""} { set arrival $time }
      continue
    }
    set numbers {}
    if {![regexp {^\s*([-\d.\s]+?)\s+[\^v]\s+(\S+)\s+\(([^)]*)\)} $line -> numbers pin cell]} continue
    incr lines
    set numbers [regexp -all -inline {\S+} $numbers]
    set delay [lindex $numbers end-1]
    set time [lindex $numbers end]
    set driver [expr {[llength $numbers] == 5}]
    switch $part {
      launch {
        if {$pin ne $start} {
          set launch_pin $time
        } elseif {$driver} {
          set part data
          set data_cell [expr {$data_cell + $delay}]
          incr data_cells
          set worst_cell $delay
          set worst_cell_name "$pin ($cell)"
        } else {
          set launch_pin $time
          set part data
        }
      }
      data {
        if {$driver} {
          set data_cell [expr {$data_cell + $delay}]
          incr data_cells
          if {$delay > $worst_cell} {
            set worst_cell $delay
            set worst_cell_name "$pin ($cell)"
          }
        } else {
          set data_wire [expr {$data_wire + $delay}]
        }
      }
      capture {
        set capture_pin $time
      }
    }
  }
  # A set_max_delay or set_min_delay bound ignores clock latency, so it
  # stands for the capture edge and the path has no skew.
  if {$arrival eq "" || $lines == 0} {
    error "worst_paths: cannot read the report of the path from $start"
  }
  if {[llength $edges] == 2} {
    lassign $edges launch_edge capture_edge
    set skew [expr {($capture_pin - $capture_edge) - ($launch_pin - $launch_edge) + $pessimism}]
  } elseif {$bound ne "" && [llength $edges] <= 1} {
    set capture_edge [expr {[llength $edges] ? [lindex $edges 0] + $bound : $bound}]
    set skew 0.0
  } else {
    error "worst_paths: cannot read the clock edges of the path from $start"
  }
  list $arrival $skew $data_cell $data_cells $data_wire $worst_cell $worst_cell_name $external $capture_edge
}

set report [open $::env(REPORT) w]
puts $report "worst paths, mode $mode, corner $corner, parasitics $::env(SPEF)"
if {$mode ne "func"} { puts $report "blk_data, blk_credit: no port delays in mode $mode" }
set missing 0
foreach section $sections {
  lassign $section name check options
  set found [worst_path_report $check $options]
  if {$found eq ""} {
    puts $report "$name: NO PATH"
    incr missing
    continue
  }
  lassign $found start end slack text
  lassign [path_figures $text $start] arrival skew cell cells wire worst_cell worst_cell_name external capture_edge
  set data [expr {$cell + $wire}]
  set cell_share [expr {$data > 0 ? 100.0 * $cell / $data : 0.0}]
  set wire_share [expr {$data > 0 ? 100.0 * $wire / $data : 0.0}]

  # What sets the slack: the clock branches' skew, the wires or the cells
  if {abs($skew) > 0.5 * $data} {
    set dominant [format "clock branches (skew %+.3f ns)" $skew]
  } elseif {$wire > $cell} {
    set dominant "wire"
  } else {
    set dominant [format "cells, largest %.3f ns at %s" $worst_cell $worst_cell_name]
  }

  puts $report [format "%s: slack %.3f ns, %s -> %s" $name $slack $start $end]
  puts $report [format "  arrival %.3f ns, skew %+.3f ns, data %.3f ns: %d cells %.3f (%.0f%%), wire %.3f (%.0f%%), dominated by %s" \
    $arrival $skew $data $cells $cell $cell_share $wire $wire_share $dominant]
  if {$mode eq "func" && [dict exists $budgets $name]} {
    set inside [expr {$capture_edge - abs($external)}]
    puts $report [format "  takes %.3f of the %.3f ns inside the block (budget %.2f ns)" \
      [expr {$inside - $slack}] $inside [dict get $budgets $name]]
  }
}
close $report

set file [open $::env(REPORT)]
puts -nonewline [read $file]
close $file
if {$missing} { error "worst_paths: $missing sections without a path in mode $mode at $corner" }
