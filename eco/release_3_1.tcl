# Release 3.1 metal-only ECO on the final database of release 3.0: the
# logical change
#
# A lost credit raises the ERROR interrupt cause and the ID reads version 4.
# Every cell keeps its master and place. The change is made from spare gates
# and ties by moving pins between nets, and this session writes the patched
# DEF with the changed nets unrouted, for the routing session.
source flow/kit.tcl
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir

read_db $::env(START_DB)
read_timing_views
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_prefix sky130_fd_sc_hd__

# Limits of the change
# A hop is the wire that one spare inv_2 drives to the next stage. At ss an
# inv_2 reaches the 0.75 ns slew limit at about 0.10 pF, and 350 um of met2
# or met3 with a pin is about 0.08 pF.
set hop_limit_um 340.0

set changed_nets {}
set pins_lost {}
set pins_gained {}
set used_cells {}

proc fail {text} { error "metal eco: $text" }

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { fail "no net $name" }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { fail "no cell $name" }
  return $inst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  fail "net [$net getName] has no driving cell"
}

proc input_terms {inst} {
  set terms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend terms $iterm }
  }
  return $terms
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {__(s?df|dl|sdl)} [$master getName]]}]
}

proc mark {net} {
  global changed_nets
  if {[lsearch -exact $changed_nets $net] < 0} { lappend changed_nets $net }
}

# Liberty function of an output pin as a Tcl expression of its input pins
proc liberty_expression {driver} {
  set master [[[$driver getInst] getMaster] getName]
  set lib_pin [lindex [get_lib_pins */$master/[[$driver getMTerm] getName]] 0]
  set function [get_property $lib_pin function]
  if {$function eq ""} { return "" }
  return [string map {* " && " + " || " ! " !" & " && " | " || " ^ " ^ "} $function]
}

# Value of a net from its drivers' Liberty functions, with the given nets as
# inputs; "" where it depends on anything else
proc net_value {net values depth} {
  set name [$net getName]
  if {[dict exists $values $name]} { return [dict get $values $name] }
  if {$depth == 0} { return "" }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || [is_register [$driver getInst]]} { return "" }
  set expression [liberty_expression $driver]
  if {$expression eq ""} { return "" }
  foreach iterm [input_terms [$driver getInst]] {
    set value [net_value [$iterm getNet] $values [expr {$depth - 1}]]
    if {$value eq ""} { return "" }
    set expression [regsub -all "\\m[[$iterm getMTerm] getName]\\M" $expression $value]
  }
  if {[regexp {[A-Za-z_]} $expression]} { return "" }
  return [expr "($expression) ? 1 : 0"]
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
  if {$driver eq "" || [is_register [$driver getInst]]} { return "" }
  set expression [liberty_expression $driver]
  if {$expression eq ""} { return "" }
  set unknown {}
  foreach iterm [input_terms [$driver getInst]] {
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

# Truth table of a net over some nets' values, "" where it depends on more
proc truth_table {net inputs depth} {
  set table {}
  for {set case 0} {$case < (1 << [llength $inputs])} {incr case} {
    set values {}
    set bit 0
    foreach input $inputs {
      dict set values [$input getName] [expr {($case >> $bit) & 1}]
      incr bit
    }
    set value [net_value $net $values $depth]
    if {$value eq ""} { return "" }
    lappend table $value
  }
  return $table
}

# Net ahead of buffers, for a tap on the gate that makes the value
proc unbuffered {net} {
  while {![catch {driver_of $net} inst] && [regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

# Drive strength of a cell from its master's name
proc drive_strength {inst} {
  if {![regexp {_(\d+)$} [[$inst getMaster] getName] -> strength]} { return 0 }
  return $strength
}

# Nets that carry a net's value through buffers
proc buffered_copies {net} {
  set copies {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]} continue
    set copy [[$inst findITerm X] getNet]
    if {$copy eq "NULL"} continue
    lappend copies $copy {*}[buffered_copies $copy]
  }
  return $copies
}

proc location_um {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Moves a pin to another net. A spare cell loses its do-not-touch mark once
# it is used, so that the pin may move.
proc move_pin {inst pin net} {
  global used_cells
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    mark $old
    if {[lsearch -exact $::pins_lost $old] < 0} { lappend ::pins_lost $old }
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  mark $net
  dict lappend ::pins_gained [$net getName] "[$inst getName]/$pin"
  if {[string match spare_* [$inst getName]]} {
    dict lappend used_cells [$inst getName] "$pin=[$net getName]"
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { fail "can't create net $name" }
  return $net
}

# Spare groups
# A group is named by its cells' prefix. Its clock is the port that its
# flops' clock comes from, through buffers and the group's clock gate.
proc clock_port {net} {
  while {![llength [$net getBTerms]]} {
    set inst [driver_of $net]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?(buf|inv)_|__clkdlybuf|__dlygate|__dlymetal} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {__sdlclkp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      fail "the clock of [$inst getName] comes from a $master"
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_flop0$} [$inst getName] -> group]} {
    set box [$inst getBBox]
    set centre [list [expr {[$box xMax] / double($dbu)}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    dict set groups $group [list $centre [clock_port [[$inst findITerm CLK] getNet]]]
  }
}
if {[dict size $groups] == 0} { fail "no spare groups" }
puts "metal eco: [dict size $groups] spare groups"

proc group_cell {group name} { return [find_inst ${group}_$name] }

# A spare cell is free while every input is on its group's tie net.
proc spare_free {inst} {
  regexp {^(spare_\d+)_} [$inst getName] -> group
  foreach iterm [input_terms $inst] {
    if {[[$iterm getNet] getName] ne "${group}_low" && [[$iterm getMTerm] getName] ni {CLK RESET_B SCE SCD}} {
      return 0
    }
  }
  return 1
}

proc nearest_groups {point {clock ""}} {
  global groups
  set ranked {}
  dict for {group entry} $groups {
    lassign $entry centre group_clock
    if {$clock ne "" && $group_clock ne $clock} continue
    lappend ranked [list $group [manhattan $point $centre]]
  }
  return [lsort -real -index 1 $ranked]
}

# Credit logic of the east unit
set credit_nets {}
foreach bit {0 1 2 3} { lappend credit_nets [find_net "u_east.credits\[$bit\]"] }
set credit_return [find_net u_east.credit_return]

# The send decision is what blk_valid takes, ahead of any buffer.
set valid_flop [find_inst {u_east.blk_valid$_DFF_PP0_}]
set send_net [unbuffered [[$valid_flop findITerm D] getNet]]
puts "metal eco: send is [$send_net getName], from [[driver_of $send_net] getName]"

# The credit update with this send net equals release 3.0's RTL in every
# state: it resets to 6, a returned credit raises it only below 6, and a sent
# beat spends one unless a credit returns in the same cycle.
set next_nets {}
foreach bit_net $credit_nets {
  set flop [driver_of $bit_net]
  lappend next_nets [[$flop findITerm D] getNet]
}
set differences 0
for {set case 0} {$case < 64} {incr case} {
  set count [expr {$case & 15}]
  set returned [expr {($case >> 4) & 1}]
  set send [expr {($case >> 5) & 1}]
  set values [dict create [$credit_return getName] $returned [$send_net getName] $send]
  foreach bit {0 1 2 3} bit_net $credit_nets { dict set values [$bit_net getName] [expr {($count >> $bit) & 1}] }
  set next 0
  foreach bit {0 1 2 3} next_net $next_nets {
    set value [net_value $next_net $values 14]
    if {$value eq ""} { fail "bit $bit of the next credit count depends on more than the count, return and send" }
    incr next [expr {$value << $bit}]
  }
  if {$send} {
    set expected [expr {$returned ? $count : ($count - 1) & 15}]
  } else {
    set expected [expr {($returned && $count != 6) ? ($count + 1) & 15 : $count}]
  }
  if {$next != $expected} {
    incr differences
    puts "metal eco: count $count, return $returned, send $send gives $next, the RTL $expected"
  }
}
if {$differences} { fail "the credit update with [$send_net getName] as send differs from the RTL in $differences of 64 cases" }
puts "metal eco: credit update equals the RTL in 64 of 64 cases with this send net"

# Taps of the loss term
# The loss term is credit_return and no send and a net that, while a credit
# returns and no beat leaves, tells whether the count is 6: the compare of the
# count with 6, or the increment's saturation gate that synthesis folded it
# into. Where one net gives the whole term, one tap serves. The count bits
# themselves are never tapped, because their drive-1 flops have little load
# to spare below the slew limit.
set loss_table {}
for {set case 0} {$case < 64} {incr case} {
  set count [expr {$case & 15}]
  set returned [expr {($case >> 4) & 1}]
  set send [expr {($case >> 5) & 1}]
  lappend loss_table [expr {$returned && $count == 6 && !$send}]
}
set complement [lmap value $loss_table { expr {!$value} }]
set term_inputs [concat $credit_nets [list $credit_return $send_net]]

# the 16 cases with a returned credit and no send
proc returning {table} { return [lrange $table 16 31] }
set is_six {}
set not_six {}
for {set count 0} {$count < 16} {incr count} {
  lappend is_six [expr {$count == 6}]
  lappend not_six [expr {$count != 6}]
}

set whole_terms {}
set compares {}
set seen {}
set level $credit_nets
for {set depth 0} {$depth < 3} {incr depth} {
  set next_level {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst] || [lsearch -exact $seen $inst] >= 0} continue
      lappend seen $inst
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set candidate [$output getNet]
        lappend next_level $candidate
        set table [truth_table $candidate $term_inputs 5]
        if {$table eq ""} continue
        if {$table eq $loss_table} { lappend whole_terms [list $candidate 0] }
        if {$table eq $complement} { lappend whole_terms [list $candidate 1] }
        if {[returning $table] eq $is_six} { lappend compares [list $candidate 0] }
        if {[returning $table] eq $not_six} { lappend compares [list $candidate 1] }
      }
    }
  }
  set level $next_level
}

if {[llength $whole_terms]} {
  lassign [lindex $whole_terms 0] term_net term_inverted
  set literals [list [list $term_net $term_inverted]]
  puts "metal eco: [$term_net getName] from [[driver_of $term_net] getName] is the loss term[expr {$term_inverted ? "'s complement" : ""}]; one tap"
} elseif {[llength $compares]} {
  foreach entry $compares {
    lassign $entry net inverted
    puts "metal eco: [$net getName] from [[driver_of $net] getName] ([[[driver_of $net] getMaster] getName]) tells count [expr {$inverted ? "!=" : "=="}] 6 while a credit returns and no beat leaves"
  }
  lassign [lindex $compares 0] compare_net compare_inverted
  # The send net's own driver is weak, so the tap takes the strongest buffer
  # copy of it, where synthesis or repair made one.
  set send_tap $send_net
  set strongest [drive_strength [driver_of $send_net]]
  foreach copy [buffered_copies $send_net] {
    if {[drive_strength [driver_of $copy]] > $strongest} {
      set send_tap $copy
      set strongest [drive_strength [driver_of $copy]]
    }
  }
  set literals [list [list $credit_return 0] [list $compare_net $compare_inverted] [list $send_tap 1]]
  puts "metal eco: three taps: [$credit_return getName], [$compare_net getName] and [$send_tap getName]"
} else {
  fail "no net of the credit logic tells whether the count is 6"
}
set tapped [lmap literal $literals { lindex $literal 0 }]
if {![info exists send_tap]} { set send_tap $send_net }

# Loss group
# The clk_core group nearest to the tapped nets' drivers builds the loss term
# and registers it in its flop0.
set sum_x 0.0
set sum_y 0.0
foreach net $tapped {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lassign [location_um $iterm] x y }
  }
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set tap_point [list [expr {$sum_x / [llength $tapped]}] [expr {$sum_y / [llength $tapped]}]]
set loss_group ""
foreach entry [nearest_groups $tap_point clk_core] {
  lassign $entry group distance
  if {[spare_free [group_cell $group flop0]]} { set loss_group $group; break }
}
if {$loss_group eq ""} { fail "no free clk_core group for the loss term" }
puts [format "metal eco: loss group %s, %.1f um from the tapped drivers at (%.1f, %.1f)" $loss_group $distance {*}$tap_point]

# Loss term from the group's gates: one literal true low takes an inverter,
# one true high goes straight to the flop; of three, the two true high go into
# a nand2 and the one true low into a nor2 with it, and other polarities take
# an inverter more.
set high {}
set low {}
foreach literal $literals {
  lassign $literal net inverted
  if {$inverted} { lappend low $net } else { lappend high $net }
}
set loss_net [new_net eco_credit_lost_d]
if {[llength $literals] == 1 && [llength $low] == 1} {
  move_pin [group_cell $loss_group inv1] A [lindex $low 0]
  move_pin [group_cell $loss_group inv1] Y $loss_net
} elseif {[llength $literals] == 1} {
  set loss_net [lindex $high 0]
} elseif {[llength $high] == 2 && [llength $low] == 1} {
  set term [new_net eco_credit_lost_n]
  move_pin [group_cell $loss_group nand0] A [lindex $high 0]
  move_pin [group_cell $loss_group nand0] B [lindex $high 1]
  move_pin [group_cell $loss_group nand0] Y $term
  move_pin [group_cell $loss_group nor0] A $term
  move_pin [group_cell $loss_group nor0] B [lindex $low 0]
  move_pin [group_cell $loss_group nor0] Y $loss_net
} elseif {[llength $high] == 1 && [llength $low] == 2} {
  set term [new_net eco_credit_lost_low]
  set inverse [new_net eco_credit_lost_n]
  move_pin [group_cell $loss_group nor0] A [lindex $low 0]
  move_pin [group_cell $loss_group nor0] B [lindex $low 1]
  move_pin [group_cell $loss_group nor0] Y $term
  move_pin [group_cell $loss_group nand0] A $term
  move_pin [group_cell $loss_group nand0] B [lindex $high 0]
  move_pin [group_cell $loss_group nand0] Y $inverse
  move_pin [group_cell $loss_group inv1] A $inverse
  move_pin [group_cell $loss_group inv1] Y $loss_net
} else {
  set term [new_net eco_credit_lost_n]
  set inverse [new_net eco_credit_lost_inverse]
  move_pin [group_cell $loss_group nand0] A [lindex $high 0]
  move_pin [group_cell $loss_group nand0] B [lindex $high 1]
  move_pin [group_cell $loss_group nand0] Y $term
  move_pin [group_cell $loss_group inv1] A [lindex $high 2]
  move_pin [group_cell $loss_group inv1] Y $inverse
  move_pin [group_cell $loss_group nor0] A $term
  move_pin [group_cell $loss_group nor0] B $inverse
  move_pin [group_cell $loss_group nor0] Y $loss_net
}

set loss_flop [group_cell $loss_group flop0]
move_pin $loss_flop D $loss_net

# The loss term must equal the patched RTL's in every one of the 64 cases of
# count, return and send.
set term_differences 0
for {set case 0} {$case < 64} {incr case} {
  set count [expr {$case & 15}]
  set returned [expr {($case >> 4) & 1}]
  set send [expr {($case >> 5) & 1}]
  set values [dict create [$credit_return getName] $returned [$send_net getName] $send [$send_tap getName] $send]
  foreach bit {0 1 2 3} bit_net $credit_nets { dict set values [$bit_net getName] [expr {($count >> $bit) & 1}] }
  set value [net_value $loss_net $values 6]
  if {$value eq "" || $value != ($returned && $count == 6 && !$send)} { incr term_differences }
}
if {$term_differences} { fail "the loss term differs from the RTL in $term_differences of 64 cases" }
puts "metal eco: loss term equals the RTL in 64 of 64 cases"

# The group's clock gate runs from now on: GATE moves from its tie's low
# output to the same tie's high output. A group on a leaf net has no gate.
set gate [$block findInst ${loss_group}_gate]
set opened_gate ""
if {$gate ne "NULL"} {
  set gate_tie [group_cell $loss_group gate_tie]
  set high_net [new_net ${loss_group}_gate_tie_high]
  move_pin $gate_tie HI $high_net
  move_pin $gate GATE $high_net
  set opened_gate [$gate getName]
  puts "metal eco: $opened_gate opened, GATE on [$gate_tie getName]/HI"
}
set loss_q [[$loss_flop findITerm Q] getNet]
puts "metal eco: [$loss_flop getName] registers the loss, Q on [$loss_q getName]"

# Pending logic of the ERROR cause
# irq_event[2] is the OR of the intake's and the aligner's error flops.
# Synthesis may have folded it into the pending logic, so the pins to move are
# the functional inputs of the gates ahead of irq_pending[2] and
# irq_request[2] that take the intake's error flop, through buffers. The scan
# input of the next chain flop and every other load stay where they are.
set intake_flop [find_inst {u_intake.irq_error$_DFF_PP0_}]
set aligner_flop [find_inst {u_aligner.irq_error$_DFF_PP0_}]
set intake_error [[$intake_flop findITerm Q] getNet]
set aligner_error [[$aligner_flop findITerm Q] getNet]

proc fanin_insts {net depth} {
  set found {}
  if {$depth == 0 || [catch {driver_of $net} inst] || [is_register $inst]} { return $found }
  lappend found $inst
  foreach iterm [input_terms $inst] {
    foreach other [fanin_insts [$iterm getNet] [expr {$depth - 1}]] {
      if {[lsearch -exact $found $other] < 0} { lappend found $other }
    }
  }
  return $found
}
set cone {}
foreach register {{u_regfile.irq_pending\[2\]$_DFF_PP0_} {u_regfile.irq_request\[2\]$_DFF_PP0_}} {
  foreach inst [fanin_insts [[[find_inst $register] findITerm D] getNet] 8] {
    if {[lsearch -exact $cone $inst] < 0} { lappend cone $inst }
  }
}

# The OR of both error flops, if synthesis kept it as a net of its own
set event_net ""
foreach inst $cone {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    if {[truth_table [$output getNet] [list $intake_error $aligner_error] 3] eq {0 1 1 1}} {
      set event_net [$output getNet]
    }
  }
}
if {$event_net eq ""} {
  set source_net $intake_error
  puts "metal eco: irq_event\[2\] is folded into the pending logic; the loss joins the intake's error flop at its loads there"
} else {
  set source_net $event_net
  puts "metal eco: irq_event\[2\] is [$source_net getName], from [[driver_of $source_net] getName]"
}

# Loads to move: the source net's input pins on gates of the cone, through
# buffers that serve the cone alone
set event_pins {}
proc cone_loads {net} {
  global cone event_pins
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} continue
    if {[lsearch -exact $cone $inst] >= 0} {
      lappend event_pins $iterm
    } elseif {[regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
      cone_loads [[$inst findITerm X] getNet]
    }
  }
}
cone_loads $source_net
if {![llength $event_pins]} { fail "no gate of the ERROR cause's pending logic takes [$source_net getName]" }
set pin_names [lmap iterm $event_pins { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
puts "metal eco: [llength $event_pins] pins take the cause: [join $pin_names {, }]"

set sum_x 0.0
set sum_y 0.0
foreach iterm $event_pins {
  lassign [location_um $iterm] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set event_point [list [expr {$sum_x / [llength $event_pins]}] [expr {$sum_y / [llength $event_pins]}]]
set or_group ""
foreach entry [nearest_groups $event_point] {
  set group [lindex $entry 0]
  if {$group ne $loss_group && [spare_free [group_cell $group nor1]] && [spare_free [group_cell $group inv0]]
      && [spare_free [group_cell $group inv1]]} {
    set or_group $group
    break
  }
}
if {$or_group eq ""} { fail "no free group beside the pending logic" }
puts [format "metal eco: OR group %s beside the pending logic at (%.1f, %.1f)" $or_group {*}$event_point]

# Wire west
# Groups along the way carry the flop's output to the OR group, one inv_2 a
# hop. The flop's Q drives only its own group's inverter, and the count of
# inverters is even; where the hops come out odd the OR group's inv0 is the
# last stage.
proc group_centre {group} { return [lindex [dict get $::groups $group] 0] }
proc hop_path {from to limit} {
  global groups
  # breadth-first search over the groups by hop length
  set frontier [list $from]
  set previous [dict create $from ""]
  while {[llength $frontier]} {
    set next_frontier {}
    foreach group $frontier {
      if {$group eq $to} break
      dict for {other entry} $groups {
        if {[dict exists $previous $other]} continue
        if {$other ne $to && ![spare_free [group_cell $other inv0]]} continue
        if {[manhattan [group_centre $group] [lindex $entry 0]] > $limit} continue
        dict set previous $other $group
        lappend next_frontier $other
      }
    }
    if {[dict exists $previous $to]} break
    set frontier $next_frontier
  }
  if {![dict exists $previous $to]} { return {} }
  set path [list $to]
  while {[set step [dict get $previous [lindex $path 0]]] ne ""} { set path [linsert $path 0 $step] }
  return $path
}

# Among the shortest paths, the one whose longest hop is least
proc best_path {from to limit} {
  set path [hop_path $from $to $limit]
  if {![llength $path]} { return {} }
  set hops [expr {[llength $path] - 1}]
  set best $path
  set low 50.0
  set high $limit
  while {$high - $low > 5.0} {
    set middle [expr {($low + $high) / 2}]
    set trial [hop_path $from $to $middle]
    if {[llength $trial] && [llength $trial] - 1 == $hops} {
      set best $trial
      set high $middle
    } else {
      set low $middle
    }
  }
  return $best
}
set path [best_path $loss_group $or_group $hop_limit_um]
if {![llength $path]} { fail "no chain of spare groups within $hop_limit_um um hops from $loss_group to $or_group" }
set hops [expr {[llength $path] - 1}]
set longest 0.0
for {set i 0} {$i < $hops} {incr i} {
  set length [manhattan [group_centre [lindex $path $i]] [group_centre [lindex $path [expr {$i + 1}]]]]
  if {$length > $longest} { set longest $length }
}
puts [format "metal eco: %d hops, the longest %.0f um between group centres: %s" $hops $longest [join $path " "]]

# stages: the inv0 of every group on the path but the OR group, then the OR
# group's inv0 where the count would be odd
set stages {}
foreach group [lrange $path 0 end-1] { lappend stages [group_cell $group inv0] }
if {[llength $stages] % 2} { lappend stages [group_cell $or_group inv0] }
set net $loss_q
set index 0
foreach stage $stages {
  incr index
  set out [new_net eco_credit_lost_wire_$index]
  move_pin $stage A $net
  move_pin $stage Y $out
  set net $out
}
set lost_west $net
puts "metal eco: [llength $stages] inverter stages, [$lost_west getName] at the OR group"

# OR into the cause: nor1 and inv1 of the OR group
set or_n [new_net eco_error_event_n]
set or_out [new_net eco_error_event]
move_pin [group_cell $or_group nor1] A $source_net
move_pin [group_cell $or_group nor1] B $lost_west
move_pin [group_cell $or_group nor1] Y $or_n
move_pin [group_cell $or_group inv1] A $or_n
move_pin [group_cell $or_group inv1] Y $or_out
foreach iterm $event_pins {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  move_pin $inst $pin $or_out
}
puts "metal eco: the cause's pins now on [$or_out getName]"

# ID version 4
# The ID read term is the one net that feeds every read data bit that only
# the ID word sets (17, 20, 22, 24, 26 and 28) and none that only the ID word
# leaves clear (19, 21, 23, 25, 27 and 29). A spare mux2_2 in front of each
# read data register's D pin for bits 0 to 2 takes a tie while the term is
# high, and the old data otherwise.
set read_data_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_regfile\.apb_prdata\\\[([0-9]+)\\\]} [$inst getName] -> bit]} {
    dict set read_data_registers $bit $inst
  }
}
if {[dict size $read_data_registers] != 32} { fail "[dict size $read_data_registers] read data registers, expected 32" }
proc read_data_inputs {bit} {
  set register [dict get $::read_data_registers $bit]
  set data_net [[$register findITerm D] getNet]
  set nets {}
  foreach iterm [input_terms [driver_of $data_net]] { lappend nets [$iterm getNet] }
  return $nets
}
set id_terms [read_data_inputs 17]
foreach bit {20 22 24 26 28} {
  set nets [read_data_inputs $bit]
  set id_terms [lmap net $id_terms { expr {$net in $nets ? $net : [continue]} }]
}
foreach bit {19 21 23 25 27 29} {
  set nets [read_data_inputs $bit]
  set id_terms [lmap net $id_terms { expr {$net ni $nets ? $net : [continue]} }]
}
if {[llength $id_terms] != 1} { fail "[llength $id_terms] nets match the ID read term, expected 1" }
set id_read [unbuffered [lindex $id_terms 0]]
puts "metal eco: ID read term is [$id_read getName], from [[driver_of $id_read] getName]"

# The old data comes from a weak gate beside the register, and only one
# group stands beside the registers. A mux farther than the local limit takes
# the old data through a buffer of the nearest group with gates left: a
# nor2_2 whose other input stays on its tie, local to the old data's gate,
# and the group's inv_2, which drives the wire to the mux.
set local_limit_um 150.0
set id_groups {}
foreach {bit value} {0 0 1 0 2 1} {
  set register [dict get $read_data_registers $bit]
  set d_pin [$register findITerm D]
  set point [location_um $d_pin]
  set group ""
  foreach entry [nearest_groups $point pclk] {
    set candidate [lindex $entry 0]
    if {$candidate ni $id_groups && [spare_free [group_cell $candidate mux]]} { set group $candidate; break }
  }
  if {$group eq ""} { fail "no free pclk group for read data bit $bit" }
  lappend id_groups $group
  set mux [group_cell $group mux]
  set old_data [$d_pin getNet]
  set data_driver ""
  foreach iterm [$old_data getITerms] {
    if {[$iterm isOutputSignal]} { set data_driver $iterm }
  }
  set distance [manhattan [location_um $data_driver] [group_centre $group]]
  set data_in $old_data
  set buffered ""
  if {$distance > $local_limit_um} {
    foreach entry [nearest_groups [location_um $data_driver]] {
      set candidate [lindex $entry 0]
      foreach pair {{nor0 inv0} {nor1 inv1}} {
        lassign $pair first second
        if {[spare_free [group_cell $candidate $first]] && [spare_free [group_cell $candidate $second]]} {
          set buffered [list [group_cell $candidate $first] [group_cell $candidate $second]]
          break
        }
      }
      if {$buffered ne ""} break
    }
    if {$buffered eq ""} { fail "no free buffer beside the old data of read data bit $bit" }
    lassign $buffered first second
    set inverse [new_net eco_id_data_n$bit]
    set data_in [new_net eco_id_data$bit]
    move_pin $first A $old_data
    move_pin $first Y $inverse
    move_pin $second A $inverse
    move_pin $second Y $data_in
  }
  set new_data [new_net eco_id_version_d$bit]
  if {$value} {
    set tie_high [new_net ${group}_tie_high]
    move_pin [group_cell $group tie] HI $tie_high
    move_pin $mux A1 $tie_high
  }
  move_pin $mux A0 $data_in
  move_pin $mux S $id_read
  move_pin $mux X $new_data
  move_pin $register D $new_data
  puts [format "metal eco: read data bit %d through %s (%s while the ID is read), %.0f um from the old data's gate%s" \
    $bit [$mux getName] $value $distance \
    [expr {$buffered eq "" ? "" : ", buffered by [[lindex $buffered 0] getName] and [[lindex $buffered 1] getName]"}]]
}

# The ID that a read returns
set id_value 0
foreach bit {0 1 2} {
  set register [dict get $read_data_registers $bit]
  set values [dict create [$id_read getName] 1]
  set value [settled_value [[$register findITerm D] getNet] $values 2]
  if {$value eq ""} { fail "read data bit $bit does not settle while the ID is read" }
  incr id_value [expr {$value << $bit}]
}
if {$id_value != 4} { fail "ID bits 2 to 0 read $id_value while the ID is read, expected 4" }
puts "metal eco: ID bits 2 to 0 read 4 while the ID is read"

# Records
# The spare cells used with their new connections, for the spare reach
# check, and the nets that the routing session routes
set file [open $out_dir/spares_used.txt w]
puts $file "# spare cells that release 3.1 uses, with the pins that left their tie net"
dict for {name pins} $used_cells {
  set inst [find_inst $name]
  lassign [$inst getLocation] x y
  puts $file [format "%s %s %.2f %.2f %s" $name [[$inst getMaster] getName] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [join [lsort -unique $pins] " "]]
}
close $file
set file [open $out_dir/changed_nets.txt w]
foreach net $changed_nets { puts $file [$net getName] }
close $file
set used_groups [lsort -unique [lmap name [dict keys $used_cells] { regsub {^(spare_\d+)_.*} $name {\1} }]]
puts "metal eco: [dict size $used_cells] spare cells used in [llength $used_groups] groups, [llength $changed_nets] nets changed"

# Patched DEF with the changed nets unrouted, but for those that only gained
# loads: they keep their wires, and the routing session adds a branch to the
# new loads.
set file [open $out_dir/branches.txt w]
foreach net $changed_nets {
  if {[lsearch -exact $pins_lost $net] < 0 && [$net getWire] ne "NULL"} {
    puts $file "[$net getName] [join [dict get $pins_gained [$net getName]] { }]"
    continue
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
close $file
write_def $out_dir/patched.def
write_db $out_dir/patched.odb
