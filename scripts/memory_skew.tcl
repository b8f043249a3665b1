# Clock skew from each memory clock pin to the registers at its port, and the payload read, at one corner

foreach name {DB CORNER SPEF REPORT KIT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "memory_skew: $name is not set" }
}
foreach name {DB SPEF} {
  if {![file exists $::env($name)]} { error "memory_skew: no file $::env($name) ($name)" }
}
set reference ""
if {[info exists ::env(REFERENCE)] && $::env(REFERENCE) ne ""} {
  set reference $::env(REFERENCE)
  if {![file exists $reference]} { error "memory_skew: no reference report $reference" }
}
set corner $::env(CORNER)
set sram sky130_sram_1kbyte_1rw1r_32x256_8
set cell_library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
if {![file exists $cell_library]} { error "memory_skew: no library for corner $corner" }

read_db $::env(DB)
read_liberty $cell_library
read_liberty $::env(KIT_DIR)/sram/lib/${sram}_TT_1p8V_25C.lib
set ::clock_tree_built 1
read_sdc constraints/lungfish_ura_func.sdc
set_propagated_clock [all_clocks]

# Parasitics of another layout only warn, so any warning stops the report.
with_output_to_variable messages { read_spef $::env(SPEF) }
puts -nonewline $messages
if {[regexp {WARNING|ERROR} $messages]} { error "memory_skew: $::env(SPEF) does not match $::env(DB)" }

proc insertion {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "memory_skew: no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Registers of a memory port
set block [ord::get_db_block]
source flow/memory_ports.tcl

proc skew_range {pin_insertion registers} {
  if {![llength $registers]} { return {- -} }
  set skews [lmap name $registers { expr {$pin_insertion - [insertion [clock_pin_of [get_cells $name]]]} }]
  list [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]
}

proc figure {value} {
  if {$value eq "-"} { return - }
  format %.3f $value
}

set report [open $::env(REPORT) w]
puts $report "memory clock skew in ns, mode func, corner $corner, wires extracted ($::env(SPEF))"
puts $report "skew: insertion at the memory clock pin minus insertion at the register"
puts $report "launch: registers of csb, web, wmask, addr and din; capture: registers of dout"
puts $report ""
puts $report [format "%-48s %9s %7s %8s %8s %7s %8s %8s" pin insertion launch min max capture min max]

# skew of each memory clock pin
set memories [lsort [lmap instance [$block getInsts] {
  expr {[[$instance getMaster] isBlock] ? [$instance getName] : [continue]}
}]]
if {[llength $memories] != 10} { error "memory_skew: [llength $memories] memories found, 10 expected" }
set skews [dict create]
set gates {}
foreach name $memories {
  set memory [$block findInst $name]
  foreach port {0 1} {
    set inputs {}
    set outputs {}
    foreach pin [$memory getITerms] {
      set terminal [[$pin getMTerm] getName]
      if {[regexp "^(csb|web|wmask|addr|din)$port" $terminal]} { lappend inputs $pin }
      if {[regexp "^dout$port" $terminal]} { lappend outputs $pin }
    }
    set launch [port_registers $inputs launch]
    set capture [port_registers $outputs capture]
    if {![llength $launch]} { error "memory_skew: no register launches the inputs of $name port $port" }
    if {$port == 1 && ![llength $capture]} { error "memory_skew: no register captures the read data of $name" }

    set pin_name "$name/clk$port"
    set pin_insertion [insertion [get_pins $pin_name]]
    lassign [skew_range $pin_insertion $launch] launch_min launch_max
    lassign [skew_range $pin_insertion $capture] capture_min capture_max
    dict set skews $pin_name [list $launch_min $launch_max $capture_min $capture_max]
    puts $report [format "%-48s %9.3f %7d %8s %8s %7d %8s %8s" $pin_name $pin_insertion \
      [llength $launch] [figure $launch_min] [figure $launch_max] \
      [llength $capture] [figure $capture_min] [figure $capture_max]]

    set driver [[[$memory findITerm clk$port] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match sky130_fd_sc_hd__sdlclkp_* [[[$driver getInst] getMaster] getName]]} {
      lappend gates [$driver getInst]
    }
  }
}

# Memory clock gates
# A gate drives only the short net to its pin. Its load and output slew are
# checked against the limits that the timer applies.
set gate_faults 0
if {[llength $gates]} {
  with_output_to_variable violations { report_check_types -max_slew -max_capacitance -violators -digits 4 }
  puts $report ""
  puts $report [format "%-56s %-26s %9s %9s" "clock gate" cell "load pF" "slew ns"]
  foreach gate $gates {
    set output [get_pins "[$gate getName]/GCLK"]
    with_output_to_variable net_report { report_net -digits 4 [get_nets -of_objects $output] }
    if {![regexp {Total capacitance:\s+([\d.]+)} $net_report -> load]} {
      error "memory_skew: no load reported for [$gate getName]/GCLK"
    }
    set state ""
    if {[string first "[get_full_name $output] " $violations] >= 0} {
      set state " OVER LIMIT"
      incr gate_faults
    }
    puts $report [format "%-56s %-26s %9.4f %9.3f%s" [$gate getName] [[$gate getMaster] getName] \
      $load [get_property $output slew_max] $state]
  }
}

# Payload read
# It starts at the falling edge and needs 4.233 ns after it, so it may take
# half the clk_core period and that much of the cycle.
set core_period [get_property [get_clocks clk_core] period]
set read_budget [expr {$core_period / 2.0 + 4.233}]
set payload_banks [get_cells -hierarchical -filter "ref_name == $sram && full_name =~ u_payload*"]
set read_data [get_pins -of_objects $payload_banks -filter "direction == output && name =~ dout1*"]
set worst ""
foreach path [find_timing_paths -path_delay max -through $read_data -group_path_count 200 -endpoint_path_count 1] {
  if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
}
if {$worst eq ""} { error "memory_skew: no payload read path" }
set read_slack [get_property $worst slack]
set read_used [expr {$core_period - $read_slack}]
puts $report ""
puts $report [format "payload read: slack %.3f ns, %s -> %s" $read_slack \
  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
puts $report [format "  takes %.3f of the %.3f ns period (budget %.2f ns)" $read_used $core_period $read_budget]
set faults 0
if {$read_used > $read_budget} {
  puts $report "  OVER BUDGET"
  incr faults
}

# Skew against the reference layout
# Each figure must stay within 0.2 ns of the reference's, at the same corner.
if {$reference ne ""} {
  set file [open $reference]
  set reference_skews [dict create]
  foreach line [split [read $file] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 8 && [regexp {/clk[01]$} [lindex $fields 0]] && [string is integer -strict [lindex $fields 2]]} {
      lassign $fields pin_name insertion launch launch_min launch_max capture capture_min capture_max
      dict set reference_skews $pin_name [list $launch_min $launch_max $capture_min $capture_max]
    }
  }
  close $file
  puts $report ""
  puts $report "skew against $reference, bound 0.2 ns"
  puts $report [format "%-48s %17s %17s %17s %17s %7s" pin "launch min" "launch max" "capture min" "capture max" change]
  dict for {pin_name figures} $skews {
    if {![dict exists $reference_skews $pin_name]} {
      puts $report [format "%-48s not in the reference FAIL" $pin_name]
      incr faults
      continue
    }
    set columns {}
    set largest 0.0
    foreach value $figures base [dict get $reference_skews $pin_name] {
      if {$value eq "-" && $base eq "-"} {
        lappend columns [format "%17s" -]
        continue
      }
      if {$value eq "-" || $base eq "-"} {
        set largest inf
        lappend columns [format "%8s (%6s)" $value $base]
        continue
      }
      set largest [expr {max($largest, abs($value - $base))}]
      lappend columns [format "%8.3f (%6.3f)" $value $base]
    }
    set state ""
    if {$largest > 0.2} {
      set state " FAIL"
      incr faults
    }
    puts $report [format "%-48s %s %7.3f%s" $pin_name [join $columns " "] $largest $state]
  }
}
close $report

set file [open $::env(REPORT)]
puts [read $file]
close $file
if {$gate_faults} { error "memory_skew: $gate_faults memory clock gates over their load or slew limit at $corner" }
if {$faults} { error "memory_skew: $faults memory clock pins or the payload read out of bounds at $corner" }
