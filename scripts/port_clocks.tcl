# Clock insertion to the port registers and the memory clock pins at one corner

foreach name {DB CORNER SPEF REPORT KIT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "port_clocks: $name is not set" }
}
foreach name {DB SPEF} {
  if {![file exists $::env($name)]} { error "port_clocks: no file $::env($name) ($name)" }
}
set corner $::env(CORNER)
set sram sky130_sram_1kbyte_1rw1r_32x256_8
set cell_library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
if {![file exists $cell_library]} { error "port_clocks: no library for corner $corner" }

read_db $::env(DB)
read_liberty $cell_library
read_liberty $::env(KIT_DIR)/sram/lib/${sram}_TT_1p8V_25C.lib
set ::clock_tree_built 1
read_sdc constraints/lungfish_ura_func.sdc
if {[info exists ::env(FLOWS)] && $::env(FLOWS) eq "64"} { read_sdc constraints/lungfish_ura_64_spares.sdc }
set_propagated_clock [all_clocks]

# Parasitics of another layout only warn, so any warning stops the report.
with_output_to_variable messages { read_spef $::env(SPEF) }
puts -nonewline $messages
if {[regexp {WARNING|ERROR} $messages]} { error "port_clocks: $::env(SPEF) does not match $::env(DB)" }

proc insertion {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    error "port_clocks: no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc summary_line {label values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  format "%-18s %9d %9.3f %9.3f %9.3f" $label [llength $values] [lindex $values 0] $mean [lindex $values end]
}

proc clock_pin_of {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} { return $pin }
  }
  error "port_clocks: register [get_full_name $instance] has no clock pin"
}

# the registers at each group of ports
# Inputs land in registers and outputs leave from them, so the walk from a
# port crosses only the logic in front of or behind its registers.
set block [ord::get_db_block]
proc is_register {instance} {
  regexp {__(s?e?df|dl[xr])} [[$instance getMaster] getName]
}
proc port_registers {port_name} {
  global block
  set terminal [$block findBTerm $port_name]
  if {$terminal eq "NULL"} { error "port_clocks: no port $port_name" }
  set found {}
  set seen {}
  set nets [list [$terminal getNet]]
  set input [expr {[$terminal getIoType] eq "INPUT"}]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      if {$input ? ![$pin isInputSignal] : ![$pin isOutputSignal]} continue
      set instance [$pin getInst]
      set name [$instance getName]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {[[$instance getMaster] isBlock]} { error "port_clocks: port $port_name reaches memory $name without a register" }
      if {[is_register $instance]} {
        lappend found $name
        continue
      }
      foreach other [$instance getITerms] {
        if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
    if {[dict size $seen] > 20000} { error "port_clocks: port $port_name fans out past 20000 cells" }
  }
  # The byte address bits and the unused write data bits are not read.
  set cells [lmap name [dict keys $seen] {
    expr {[[[$block findInst $name] getMaster] getName] eq "sky130_fd_sc_hd__diode_2" ? [continue] : $name}
  }]
  if {[llength $found] == 0 && ($input == 0 || [llength $cells] > 0)} {
    error "port_clocks: no register at port $port_name"
  }
  return $found
}

set groups {
  west  {clk_core {seg_valid seg_sop seg_eop seg_data* seg_chan* seg_empty* seg_ready}}
  east  {clk_core {blk_credit blk_valid blk_first blk_last blk_abort blk_clear blk_data* blk_flow* blk_keyseq* blk_bytes*}}
  south {pclk {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr irq}}
}
set report [open $::env(REPORT) w]
puts $report "clock insertion in ns, mode func, corner $corner, wires extracted ($::env(SPEF))"
puts $report [format "%-18s %9s %9s %9s %9s" group pins earliest mean latest]
foreach {side entry} $groups {
  lassign $entry clock patterns
  set registers {}
  foreach terminal [$block getBTerms] {
    set name [$terminal getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend registers {*}[port_registers $name]
        break
      }
    }
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] == 0} { error "port_clocks: no register at the $side ports" }
  set values [lmap name $registers { insertion [clock_pin_of [get_cells $name]] }]
  puts $report [summary_line "$side ($clock)" $values]
}

# every flop of each clock, the reference of the port budgets (the
# derivative's spare flops aside, as in the clock report)
foreach clock {clk_core pclk} {
  set values {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro] || [string match spare_* [get_full_name [$pin instance]]]} continue
    lappend values [insertion $pin]
  }
  puts $report [summary_line "all flops ($clock)" $values]
}

# memory clock pins
set write_pins {}
set read_pins {}
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  set name [$instance getName]
  lappend write_pins [insertion [get_pins "$name/clk0"]]
  lappend read_pins [insertion [get_pins "$name/clk1"]]
}
if {[llength $write_pins] != 10} { error "port_clocks: [llength $write_pins] memories found, 10 expected" }
puts $report [summary_line "memory clk0" $write_pins]
puts $report [summary_line "memory clk1" $read_pins]
close $report

set file [open $::env(REPORT)]
puts [read $file]
close $file
