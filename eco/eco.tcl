# Release 1.1 ECO on the routed database of release 1.0
#
# Six credits at the east interface and version 2 in the ID register. The
# credit count's reset value goes from 8 to 6 by swapping three of its flops
# between reset and set types, and its ceiling compare gets a new gate. The
# ID read term forces read data bits 1 and 0 of the ID word to 1 and 0. Every
# other cell keeps its place, and only the nets whose pins changed or moved
# are routed again.
source flow/kit.tcl
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir

read_db $::env(START_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_scenes
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The fill goes back in the final stage, with the same names where nothing
# changed. Global routing starts here, so that every edit below marks its nets.
remove_fillers
global_route -start_incremental

set cell_prefix sky130_fd_sc_hd__
set touched_nets {}
set added_cells {}
set removed_cells {}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc input_terms {inst} {
  set terms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend terms $iterm }
  }
  return $terms
}

proc touch {net} {
  global touched_nets
  if {[lsearch -exact $touched_nets $net] < 0} { lappend touched_nets $net }
}

proc touch_all {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { touch $net }
  }
}

# Value of a net from the Liberty function of its driver, with the given nets
# as inputs. An input that is none of them, or a register on the way, gives "".
proc net_value {net values depth} {
  set name [$net getName]
  if {[dict exists $values $name]} { return [dict get $values $name] }
  if {$depth == 0} { return "" }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { return "" }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match {*__*df*} $master] || [string match {*__*dl*} $master] || [[$inst getMaster] isBlock]} {
    return ""
  }
  set expression [liberty_expression $driver]
  if {$expression eq ""} { return "" }
  foreach iterm [input_terms $inst] {
    set value [net_value [$iterm getNet] $values [expr {$depth - 1}]]
    if {$value eq ""} { return "" }
    set expression [regsub -all "\\m[[$iterm getMTerm] getName]\\M" $expression $value]
  }
  return [expr "($expression) ? 1 : 0"]
}

# Liberty function of an output pin as a Tcl expression of its input pins
proc liberty_expression {driver} {
  set master [[[$driver getInst] getMaster] getName]
  set lib_pin [lindex [get_lib_pins */$master/[[$driver getMTerm] getName]] 0]
  set function [get_property $lib_pin function]
  if {$function eq ""} { return "" }
  return [string map {* " && " + " || " ! " !" & " && " | " || "} $function]
}

# As net_value, but an input that is none of the given nets may take either
# value where the gate's result does not depend on it
proc settled_value {net values depth} {
  set name [$net getName]
  if {[dict exists $values $name]} { return [dict get $values $name] }
  if {$depth == 0} { return "" }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { return "" }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match {*__*df*} $master] || [string match {*__*dl*} $master] || [[$inst getMaster] isBlock]} {
    return ""
  }
  set expression [liberty_expression $driver]
  if {$expression eq ""} { return "" }
  set unknown {}
  foreach iterm [input_terms $inst] {
    set pin [[$iterm getMTerm] getName]
    set value [settled_value [$iterm getNet] $values [expr {$depth - 1}]]
    if {$value eq ""} {
      lappend unknown $pin
    } else {
      set expression [regsub -all "\\m$pin\\M" $expression $value]
    }
  }
  set results {}
  for {set case 0} {$case < (1 << [llength $unknown])} {incr case} {
    set trial $expression
    set index 0
    foreach pin $unknown {
      set trial [regsub -all "\\m$pin\\M" $trial [expr {($case >> $index) & 1}]]
      incr index
    }
    lappend results [expr "($trial) ? 1 : 0"]
  }
  if {[llength [lsort -unique $results]] != 1} { return "" }
  return [lindex $results 0]
}

# Truth table of a net over the credit count's 16 values, "" where it
# depends on anything else
proc count_table {net credit_nets} {
  set table {}
  for {set count 0} {$count < 16} {incr count} {
    set values {}
    foreach bit {0 1 2 3} bit_net $credit_nets {
      dict set values [$bit_net getName] [expr {($count >> $bit) & 1}]
    }
    set value [net_value $net $values 3]
    if {$value eq ""} { return "" }
    lappend table $value
  }
  return $table
}

proc not_equal_table {ceiling} {
  set table {}
  for {set count 0} {$count < 16} {incr count} { lappend table [expr {$count != $ceiling}] }
  return $table
}

proc add_cell {name master near} {
  global block added_cells
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} { error "eco: cannot create $name" }
  $inst setOrient [$near getOrient]
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  lappend added_cells $inst
  return $inst
}

# Connects a new cell's pins, given as pin and net pairs
proc connect {inst pins} {
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [[$inst getMaster] getName] has no pin $pin" }
    $iterm connect $net
    touch $net
  }
}

# Credit count registers
set credit_nets {}
foreach bit {0 1 2 3} {
  lappend credit_nets [find_net "u_east.credits\[$bit\]"]
}
set credit_return [find_net u_east.credit_return]

# Reset value 6: bits 1 and 2 reset to 1, bit 3 to 0
foreach {bit was becomes} {1 sdfrtp_1 sdfstp_1 2 sdfrtp_1 sdfstp_1 3 sdfstp_1 sdfrtp_1} {
  set register [driver_of [lindex $credit_nets $bit]]
  set name [$register getName]
  if {[[$register getMaster] getName] ne "$cell_prefix$was"} {
    error "eco: $name is a [[$register getMaster] getName], not a $cell_prefix$was"
  }
  set pins {}
  foreach iterm [$register getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set pins [[$iterm getMTerm] getName] $net
  }
  set location [$register getLocation]
  set orient [$register getOrient]
  lassign $location x y
  lappend removed_cells [format "%s %s %.2f %.2f" $name $cell_prefix$was [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  touch_all $register
  odb::dbInst_destroy $register

  # Synthesis names a flop after its reset value, so the new name follows it.
  if {$becomes eq "sdfstp_1"} {
    set new_name [string map {_PP0P_ _PP1P_} $name]
    set async SET_B
  } else {
    set new_name [string map {_PP1P_ _PP0P_} $name]
    set async RESET_B
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell_prefix$becomes] $new_name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend added_cells $inst
  set new_pins {}
  dict for {pin net} $pins {
    if {$pin in {RESET_B SET_B}} { set pin $async }
    lappend new_pins $pin $net
  }
  connect $inst $new_pins
  puts "eco: credit register $name ($was) replaced by $new_name ($becomes)"
}

# Ceiling compare
# The gate whose output is 0 exactly at a count of 8 feeds the increment on a
# returned credit and the next value of bit 3, where synthesis shares it with
# the decrement from 8. Only the increment takes the new compare with 6, so
# the decrement keeps its gate.
set ceiling_nets {}
foreach iterm [[lindex $credit_nets 3] getITerms] {
  if {![$iterm isInputSignal]} continue
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      if {[count_table [$output getNet] $credit_nets] eq [not_equal_table 8]} {
        lappend ceiling_nets [$output getNet]
      }
    }
  }
}
if {[llength $ceiling_nets] != 1} {
  error "eco: [llength $ceiling_nets] nets compare the credit count with 8, expected 1"
}
set ceiling [lindex $ceiling_nets 0]
set increment_terms {}
foreach iterm [$ceiling getITerms] {
  if {![$iterm isInputSignal]} continue
  foreach input [input_terms [$iterm getInst]] {
    if {[$input getNet] eq $credit_return} { lappend increment_terms $iterm }
  }
}
if {[llength $increment_terms] != 1} {
  error "eco: [llength $increment_terms] loads of [$ceiling getName] also take credit_return, expected 1"
}
set increment_term [lindex $increment_terms 0]

set below_ceiling [odb::dbNet_create $block eco_credits_below_ceiling]
set compare [add_cell eco_credits_ceiling_compare ${cell_prefix}nand4bb_1 [$increment_term getInst]]
connect $compare [list A_N [lindex $credit_nets 3] B_N [lindex $credit_nets 0] \
  C [lindex $credit_nets 2] D [lindex $credit_nets 1] Y $below_ceiling]
if {[count_table $below_ceiling $credit_nets] ne [not_equal_table 6]} {
  error "eco: the new compare does not give count != 6"
}
touch $ceiling
$increment_term disconnect
$increment_term connect $below_ceiling
puts "eco: [[$increment_term getInst] getName]/[[$increment_term getMTerm] getName] moved from [$ceiling getName] to the compare with 6"

# Credit update against the patched RTL
# The count resets to 6, a returned credit raises it only below 6, and a
# sent beat spends one unless a credit returns in the same cycle.
proc rtl_credits_next {count returned send} {
  if {$send} {
    return [expr {$returned ? $count : ($count - 1) & 15}]
  }
  return [expr {($returned && $count != 6) ? ($count + 1) & 15 : $count}]
}

set reset_value 0
foreach bit {0 1 2 3} bit_net $credit_nets {
  if {[[[driver_of $bit_net] getMaster] getName] eq "${cell_prefix}sdfstp_1"} {
    incr reset_value [expr {1 << $bit}]
  }
}
if {$reset_value != 6} {
  error "eco: the credit flops reset the count to $reset_value, not 6"
}

set next_nets {}
foreach bit_net $credit_nets {
  lappend next_nets [[[driver_of $bit_net] findITerm D] getNet]
}

# The send decision is the one net that, with the count and the returned
# credit, decides every next-value bit. Buffers and inverters in front of
# the D pins are followed back to the gate that makes it.
proc cone_nets {net depth} {
  set nets [list $net]
  if {$depth == 0 || [catch {driver_of $net} inst]} { return $nets }
  set master [[$inst getMaster] getName]
  if {[string match {*__*df*} $master] || [string match {*__*dl*} $master] || [[$inst getMaster] isBlock]} {
    return $nets
  }
  foreach iterm [input_terms $inst] {
    lappend nets {*}[cone_nets [$iterm getNet] [expr {$depth - 1}]]
  }
  return $nets
}

set candidates {}
foreach next_net $next_nets {
  foreach net [cone_nets $next_net 8] {
    if {$net ni $candidates && $net ni $credit_nets && $net ne $credit_return && $net ni $next_nets} {
      lappend candidates $net
    }
  }
}
set send_nets {}
foreach net $candidates {
  set values [dict create [$credit_return getName] 0 [$net getName] 0]
  foreach bit_net $credit_nets { dict set values [$bit_net getName] 0 }
  set decided 1
  foreach next_net $next_nets {
    if {[net_value $next_net $values 12] eq ""} { set decided 0 }
  }
  if {!$decided} continue
  while {![catch {driver_of $net} inst] && [regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
  }
  if {$net ni $send_nets} { lappend send_nets $net }
}
if {[llength $send_nets] != 1} {
  error "eco: [llength $send_nets] nets act as the send decision of the credit count, expected 1"
}
set send_net [lindex $send_nets 0]

# No beat is sent at a count of 0 without a returned credit, whatever the
# queue holds, which gives the level of the send net that means no send.
set values [dict create [$credit_return getName] 0]
foreach bit_net $credit_nets { dict set values [$bit_net getName] 0 }
set idle_level [settled_value $send_net $values 8]
if {$idle_level eq ""} {
  error "eco: [$send_net getName] does not settle at a count of 0 without a returned credit"
}

set differences {}
for {set case 0} {$case < 64} {incr case} {
  set count [expr {$case & 15}]
  set returned [expr {($case >> 4) & 1}]
  set send [expr {($case >> 5) & 1}]
  set values [dict create [$credit_return getName] $returned [$send_net getName] [expr {$send ? !$idle_level : $idle_level}]]
  foreach bit {0 1 2 3} bit_net $credit_nets {
    dict set values [$bit_net getName] [expr {($count >> $bit) & 1}]
  }
  set next 0
  foreach bit {0 1 2 3} next_net $next_nets {
    set value [net_value $next_net $values 12]
    if {$value eq ""} { error "eco: bit $bit of the next credit count depends on more than the count, return and send" }
    incr next [expr {$value << $bit}]
  }
  set expected [rtl_credits_next $count $returned $send]
  if {$next != $expected} {
    lappend differences "count $count, return $returned, send $send: gates give $next, RTL $expected"
  }
}
if {[llength $differences]} {
  error "eco: the credit update differs from the RTL in [llength $differences] of 64 cases:\n[join $differences \n]"
}
puts "eco: credit update equals the RTL in 64 of 64 cases (reset 6, send decision [$send_net getName])"

# ID read term
# It is the one net that sets every read data bit that only the ID word
# drives, and no bit that only the counters drive. Bits 17, 20, 22, 24, 26 and
# 28 are 1 in both versions of the ID, and 19, 21, 23, 25, 27 and 29 are 0.
set read_data_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_regfile\.apb_prdata\\\[([0-9]+)\\\]} [$inst getName] -> bit]} {
    dict set read_data_registers $bit $inst
  }
}
if {[dict size $read_data_registers] != 32} {
  error "eco: [dict size $read_data_registers] read data registers found, expected 32"
}

proc read_data_inputs {bit} {
  set register [dict get $::read_data_registers $bit]
  set data_net [[$register findITerm D] getNet]
  set nets {}
  foreach iterm [input_terms [driver_of $data_net]] { lappend nets [$iterm getNet] }
  return [list $register $data_net $nets]
}
set id_terms [lindex [read_data_inputs 17] 2]
foreach bit {20 22 24 26 28} {
  set nets [lindex [read_data_inputs $bit] 2]
  set kept {}
  foreach net $id_terms {
    if {$net in $nets} { lappend kept $net }
  }
  set id_terms $kept
}
foreach bit {19 21 23 25 27 29} {
  set nets [lindex [read_data_inputs $bit] 2]
  set kept {}
  foreach net $id_terms {
    if {$net ni $nets} { lappend kept $net }
  }
  set id_terms $kept
}
if {[llength $id_terms] != 1} {
  error "eco: [llength $id_terms] nets match the ID read term, expected 1"
}
set id_read [lindex $id_terms 0]

# The term's gate lies beside the read data registers of bits 0 and 1, and
# a buffer takes it to the other bits, so the new gates load the gate itself.
while {[string match "${cell_prefix}buf_*" [[[driver_of $id_read] getMaster] getName]]} {
  set id_read [[[driver_of $id_read] findITerm A] getNet]
}
puts "eco: ID read term is [$id_read getName], from [[driver_of $id_read] getName]"

# Bit 0 is cleared and bit 1 set while the ID word is loaded.
foreach {bit master input_pin id_pin} {0 and2b_1 B A_N 1 or2_1 A B} {
  lassign [read_data_inputs $bit] register data_net
  set iterm [$register findITerm D]
  set new_data [odb::dbNet_create $block eco_id_version_d$bit]
  set gate [add_cell eco_id_version_$bit $cell_prefix$master $register]
  connect $gate [list $input_pin $data_net $id_pin $id_read X $new_data]
  $iterm disconnect
  $iterm connect $new_data
  touch $data_net
  puts "eco: [$register getName]/D now through [$gate getName] ($master)"
}

global_connect

# Place the new cells beside their loads
# Only new cells may move: every other cell is locked while the legalizer runs.
set statuses {}
foreach inst [$block getInsts] {
  if {$inst in $added_cells} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
set before {}
foreach inst $added_cells { dict set before [$inst getName] [$inst getLocation] }
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} { $inst setPlacementStatus [dict get $statuses [$inst getName]] }
}
check_placement -verbose
foreach inst $added_cells {
  lassign [dict get $before [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  puts [format "eco: placed %s %s at (%.2f, %.2f), %.2f um from its first place" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] \
    [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]]
}

# Routing of the changed nets
# Each net whose pins changed or moved loses its wires and is routed again,
# first globally and then in detail. The router leaves every other wire as it
# is.
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "eco: [llength $touched_nets] nets routed again"
set report [open $out_dir/nets.txt w]
foreach net $touched_nets { puts $report [$net getName] }
close $report

lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Antennas on the new wires
proc antenna_violations {} {
  with_output_to_variable report { check_antennas }
  puts -nonewline $report
  if {![regexp {Found (\d+) net violations} $report -> count]} { error "eco: no antenna count in the report" }
  return $count
}
if {[antenna_violations]} {
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  if {[antenna_violations]} { error "eco: antenna violations remain" }
}

set report [open $out_dir/cells.txt w]
foreach line $removed_cells { puts $report "removed $line" }
foreach inst $added_cells {
  lassign [$inst getLocation] x y
  puts $report [format "added %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $report

write_db $out_dir/route.odb
