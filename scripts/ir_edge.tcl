# Static IR drop with the met5 straps fed only at their ends on the block's edge

foreach name {DB POWER OUT KIT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "ir_edge: $name is not set" }
}
foreach name {DB POWER} {
  if {![file exists $::env($name)]} { error "ir_edge: no file $::env($name) ($name)" }
}
set out $::env(OUT)
file mkdir $out
set sram sky130_sram_1kbyte_1rw1r_32x256_8
set supply 1.80

read_db $::env(DB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $::env(KIT_DIR)/sram/lib/${sram}_TT_1p8V_25C.lib
set block [ord::get_db_block]

# layer and cut resistances
# The platform's tech LEF gives no resistance for the cuts, which would make
# every via ideal, so all layers take the kit's nominal values.
set tech_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
if {![file exists $tech_lef]} { error "ir_edge: no file $tech_lef" }
set file [open $tech_lef]
set layer ""
set resistances {}
foreach line [split [read $file] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
  if {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
    dict set resistances $layer $value
  }
}
close $file
set tech [ord::get_db_tech]
foreach name {mcon met1 via met2 via2 met3 via3 met4 via4 met5} {
  if {![dict exists $resistances $name]} { error "ir_edge: $tech_lef gives no resistance for $name" }
  [$tech findLayer $name] setResistance [dict get $resistances $name]
}

# workload power of each instance
# The memories' Liberty leaves out most of their power, so each gets the
# specification's estimate on top of its table value, as the sign-off power
# figure does.
set table [open $::env(POWER)]
set header [gets $table]
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
  error "ir_edge: $::env(POWER) is not a table of instance, cell, ..., total_w"
}
# MACRO_TOTAL_MW replaces the table value (the 90 MHz grade's 6 mW a memory);
# MACRO_ESTIMATE_MW is added to it.
if {[info exists ::env(MACRO_TOTAL_MW)]} {
  set macro_total [expr {$::env(MACRO_TOTAL_MW) * 1e-3}]
  set macro_note [format "memories %.1f mW each" $::env(MACRO_TOTAL_MW)]
} elseif {[info exists ::env(MACRO_ESTIMATE_MW)]} {
  set macro_extra [expr {$::env(MACRO_ESTIMATE_MW) * 1e-3}]
  set macro_note [format "memories +%.1f mW each" $::env(MACRO_ESTIMATE_MW)]
} else {
  error "ir_edge: neither MACRO_TOTAL_MW nor MACRO_ESTIMATE_MW is set"
}
set total 0.0
set powered 0
set macros 0
set line_number 1
while {[gets $table line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields end]]} {
    error "ir_edge: $::env(POWER) line $line_number cannot be read: $line"
  }
  set name [lindex $fields 0]
  set power [lindex $fields end]
  if {[lindex $fields 1] eq $sram} {
    set power [expr {[info exists macro_total] ? $macro_total : $power + $macro_extra}]
    incr macros
  }
  if {$power <= 0.0} continue
  set instance [$block findInst $name]
  if {$instance eq "NULL"} { error "ir_edge: instance $name of the power table is not in the layout" }
  set_pdnsim_inst_power -inst $name -power $power
  set total [expr {$total + $power}]
  incr powered
}
close $table
if {$powered == 0 || $macros != 10} {
  error "ir_edge: power table gives $powered instances with power and $macros memories (10 expected)"
}
puts [format "ir_edge: %d instances, %.2f mW, %d %s" $powered [expr {$total * 1e3}] $macros $macro_note]

# one source at each end of every met5 strap of the net's pins
proc strap_ends {net_name volts file_name} {
  global block
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "ir_edge: no net $net_name" }
  set die [$block getDieArea]
  set sources {}
  set nearest [$die xMax]
  foreach terminal [$net getBTerms] {
    foreach pin [$terminal getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "met5"} continue
        set width [expr {[$box yMax] - [$box yMin]}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest [expr {min($nearest, [$box xMin] - [$die xMin], [$die xMax] - [$box xMax])}]
        lappend sources [list [expr {[$box xMin] + $width / 2.0}] $y $width]
        lappend sources [list [expr {[$box xMax] - $width / 2.0}] $y $width]
      }
    }
  }
  if {[llength $sources] == 0} { error "ir_edge: net $net_name has no met5 pin" }
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set file [open $file_name w]
  foreach source $sources {
    lassign $source x y width
    puts $file [format "%.3f, %.3f, %.3f, %.3f" [expr {$x / $units}] [expr {$y / $units}] \
      [expr {$width / $units}] $volts]
  }
  close $file
  puts [format "ir_edge: %s fed at %d strap ends, %.2f um inside the die edge" \
    $net_name [llength $sources] [expr {$nearest / $units}]]
  return [expr {[llength $sources] / 2}]
}

set report [open $out/ir_edge.txt w]
puts $report "static IR drop, met5 straps fed at their ends only"
puts $report [format "workload power %.2f mW (%s), %s" [expr {$total * 1e3}] $::env(POWER) $macro_note]
foreach {net volts} [list VPWR $supply VGND 0.0] {
  set straps [strap_ends $net $volts $out/$net.sources]
  # ground stays at 0 V
  if {$volts > 0} { set_pdnsim_net_voltage -net $net -voltage $volts }
  with_output_to_variable result {
    analyze_power_grid -net $net -vsrc $out/$net.sources -voltage_file $out/$net.voltage.csv
  }
  puts $result
  if {![regexp {Worstcase IR drop\s*:\s*(\S+)\s*V} $result -> worst] || ![string is double -strict $worst]} {
    error "ir_edge: no worst-case drop in the report of $net"
  }
  if {![regexp {Average IR drop\s*:\s*(\S+)\s*V} $result -> average]} {
    error "ir_edge: no average drop in the report of $net"
  }
  if {$worst <= 0.0} { error "ir_edge: $net drop of $worst V cannot be right with $total W drawn" }

  # place of the worst drop
  set file [open $out/$net.voltage.csv]
  gets $file
  set largest -1.0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance - - x y voltage
    set drop [expr {abs($voltage - $volts)}]
    if {$drop > $largest} {
      set largest $drop
      set place [format "%s (%.1f, %.1f)" $instance $x $y]
    }
  }
  close $file
  if {$largest < 0} { error "ir_edge: no node in $out/$net.voltage.csv" }

  puts $report [format "%s  %d straps, %d sources  worst %.2f mV (%.3f%% of %.2f V) at %s  average %.2f mV" \
    $net $straps [expr {2 * $straps}] [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] $supply \
    $place [expr {$average * 1e3}]]
}
close $report

set file [open $out/ir_edge.txt]
puts [read $file]
close $file
