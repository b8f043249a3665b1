# Changed nets and new paths of the release 3.1 ECO in one final layout at one
# corner: each net's driver, loads, wire, load and worst slew, the antenna
# ratios of its wires, and the slack of the paths through the new logic

foreach name {DB CORNER SPEF NETS REPORT KIT_DIR} {
  if {![info exists ::env($name)]} { error "metal_eco_report: $name is not set" }
}
set corner $::env(CORNER)
set sram sky130_sram_1kbyte_1rw1r_32x256_8
foreach path [list $::env(DB) $::env(SPEF) $::env(NETS)] {
  if {![file exists $path]} { error "metal_eco_report: no $path" }
}

read_db $::env(DB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(KIT_DIR)/sram/lib/${sram}_TT_1p8V_25C.lib
set ::clock_tree_built 1
read_sdc constraints/lungfish_ura_func.sdc
read_sdc constraints/lungfish_ura_64_spares.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set names {}
set file [open $::env(NETS)]
foreach line [split [read $file] \n] {
  if {[string trim $line] ne ""} { lappend names [string trim $line] }
}
close $file

set report [open $::env(REPORT) w]
puts $report "# [file tail [file dirname [file dirname $::env(DB)]]] at $corner, functional mode"
puts $report [format "%-34s %-28s %5s %8s %8s %8s" net driver loads "wire um" "load pF" "slew ns"]

# nets
set antenna_nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $report [format "%-34s %s" $name "not in this layout"]
    continue
  }
  set driver ""
  set loads 0
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins [$iterm getName]]
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set master [regsub {sky130_fd_sc_hd__} [[[$iterm getInst] getMaster] getName] {}]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  if {$driver eq "" || $loads == 0} {
    puts $report [format "%-34s %s" $name "no driver and load"]
    continue
  }
  set length 0.0
  if {[set wire [$net getWire]] ne "NULL"} { set length [expr {[$wire getLength] / double($dbu)}] }
  with_output_to_variable text { report_net -digits 4 $name }
  if {![regexp {Total capacitance: *([0-9.]+)-([0-9.]+)} $text -> low high]} {
    error "metal_eco_report: no capacitance for $name"
  }
  puts $report [format "%-34s %-28s %5d %8.1f %8.4f %8.3f" $name $master $loads $length $high $worst]
  lappend antenna_nets $name
}

# new paths: the loss term into its flop, the flop through the wire to the
# cause's registers, and the ID bits into the read data registers
set groups {}
set loss_flop ""
foreach cell [get_cells -quiet -of_objects [get_nets -quiet eco_credit_lost_d]] {
  if {[string match spare_*_flop0 [get_full_name $cell]]} { set loss_flop [get_full_name $cell] }
}
if {$loss_flop ne ""} {
  lappend groups "loss term to $loss_flop" [list -to [get_pins $loss_flop/D]]
  lappend groups "$loss_flop to the ERROR cause" [list -from [get_pins $loss_flop/CLK] -through [get_nets eco_error_event]]
}
lappend groups "credit count" [list -to [get_pins -of_objects [get_cells u_east.credits*] -filter "name == D"]]
lappend groups "ERROR cause registers" [list -to [get_pins -of_objects [get_cells {u_regfile.irq_pending\[2\]* u_regfile.irq_request\[2\]*}] -filter "name == D"]]
lappend groups "read data bits 0 to 2" [list -to [get_pins -of_objects [get_cells {u_regfile.apb_prdata\[0\]* u_regfile.apb_prdata\[1\]* u_regfile.apb_prdata\[2\]*}] -filter "name == D"]]
puts $report ""
puts $report [format "%-44s %10s %10s %10s" path "setup ns" "hold ns" "arrival ns"]
foreach {label selection} $groups {
  set row {}
  foreach check {max min} {
    set path [lindex [find_timing_paths -path_delay $check {*}$selection -group_path_count 1] 0]
    if {$path eq ""} { error "metal_eco_report: no $check path for $label" }
    lappend row [get_property $path slack]
    if {$check eq "max"} { set arrival [get_property $path arrival] }
  }
  puts $report [format "%-44s %10.3f %10.3f %10.3f" $label {*}$row $arrival]
}

# antenna ratios of the changed nets' wires: the partial ratio nearest its
# limit over every layer and gate
puts $report [format "%-34s %s" net "worst antenna ratio (partial, limit, layer)"]
foreach name $antenna_nets {
  with_output_to_variable text { check_antennas -net $name -verbose }
  if {![regexp {Found (\d+) net violations} $text -> violations]} { error "metal_eco_report: no antenna count for $name" }
  set layer ""
  set value ""
  set worst 0.0
  set entry "no gate"
  foreach line [split $text \n] {
    regexp {Layer: (\S+)} $line -> layer
    if {[regexp {Partial area ratio:\s*([0-9.]+)} $line -> value]} continue
    if {$value ne "" && [regexp {Required ratio:\s*([0-9.]+) \((\w+)} $line -> limit kind]} {
      if {$limit > 0 && $value / $limit > $worst} {
        set worst [expr {$value / $limit}]
        set entry [format "%.1f of %.0f on %s (%s area)" $value $limit $layer [string tolower $kind]]
      }
      set value ""
    }
  }
  puts $report [format "%-34s %s%s" $name $entry [expr {$violations ? ", VIOLATION" : ""}]]
}
close $report
