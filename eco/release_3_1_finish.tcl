# Release 3.1 ECO: the spliced layout as a database, kept only if every
# changed net meets the slew limit in its own extraction at ss
source flow/kit.tcl
set out_dir $::env(FLOW_OUT)
set corner ss_100C_1v60
set slew_limit_ns 0.75

read_layers
read_def $::env(SPLICED_DEF)
set block [ord::get_db_block]

set changed {}
set file [open $::env(CHANGED_NETS)]
foreach line [split [read $file] \n] {
  if {[string trim $line] ne ""} { lappend changed [string trim $line] }
}
close $file

# The database before extraction, which would add the router's patches
write_db $out_dir/checked.odb

extract_parasitics -ext_model_file [rc_rules $corner]
write_spef $out_dir/eco_$corner.spef
set ::clock_tree_built 1
read_scenes
foreach mode $modes {
  read_spef -corner ${mode}_$corner $out_dir/eco_$corner.spef
}

# Slew at every pin of the changed nets
set report [open $out_dir/slew_$corner.txt w]
puts $report [format "%-36s %-34s %6s %9s %9s" net driver loads "wire um" "slew ns"]
set over 0
foreach name $changed {
  set net [$block findNet $name]
  set loads 0
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins [$iterm getName]]
    if {$pin eq ""} continue
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] ([regsub {sky130_fd_sc_hd__} [[[$iterm getInst] getMaster] getName] {}])"
    } else {
      incr loads
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  if {$driver eq ""} continue
  set length 0.0
  set wire [$net getWire]
  if {$wire ne "NULL"} { set length [expr {[$wire getLength] / double([$block getDbUnitsPerMicron])}] }
  puts $report [format "%-36s %-34s %6d %9.1f %9.3f" $name $driver $loads $length $worst]
  if {$worst > $slew_limit_ns} {
    puts "metal eco: FAULT [$net getName] reaches $worst ns at $corner, the limit is $slew_limit_ns ns"
    incr over
  }
}
close $report
puts [read [set file [open $out_dir/slew_$corner.txt]]]
close $file
if {$over} { error "metal eco: $over changed nets over the slew limit at $corner" }
puts "metal eco: every changed net within $slew_limit_ns ns at $corner"
file rename -force $out_dir/checked.odb $out_dir/route.odb
