# Final stage: fill, checks, views and parasitics
source flow/kit.tcl
set out_dir $::env(FLOW_OUT)
set design lungfish_ura

read_db $::env(ROUTE_DB)
set block [ord::get_db_block]

# Fill
# Plain fill cells only: decap cells put in after routing can break the
# spacing to the wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# Layers
# Signal and clock wires and the pins stay on the signal layers (li1 too,
# inside the cells' pins). Only the supply grid may lie above them.
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set faults 0
set decoder [odb::dbWireDecoder]
set layered [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
  $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_RECT]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getSWires]]} {
    puts "FAULT net [$net getName] has special wiring"
    incr faults
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  set highest 0
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set level [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      set level [[[$decoder getVia] getTopLayer] getRoutingLevel]
    } elseif {$opcode in $layered} {
      set level [[$decoder getLayer] getRoutingLevel]
    } else {
      continue
    }
    if {$level > $highest} { set highest $level }
  }
  if {$highest > $top_level} {
    puts "FAULT net [$net getName] is routed above $top_layer"
    incr faults
  }
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        puts "FAULT pin [$port getName] lies above $top_layer"
        incr faults
      }
    }
  }
}
if {$faults} { error "final: $faults nets or pins above $top_layer" }
puts "final: signal nets and pins on $top_layer and below"

# Views
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $out_dir/$design.v

# Parasitics of each corner, with the RC rules that sign-off takes for it
foreach corner [dict keys $corner_rc] {
  extract_parasitics -ext_model_file [rc_rules $corner]
  write_spef $out_dir/${design}_$corner.spef
}

# Timing
set ::clock_tree_built 1
read_scenes
foreach mode $modes {
  foreach corner $corners {
    read_spef -corner ${mode}_$corner $out_dir/${design}_$corner.spef
  }
}
with_output_to_variable summary { report_scenes final }
puts $summary
set file [open $out_dir/timing.txt w]
puts $file [string trim $summary]
foreach mode $modes {
  foreach corner $corners {
    set scene ${mode}_$corner
    puts $file [format "%s: setup TNS %.3f ns" $scene [sta::total_negative_slack -max -scene $scene]]
  }
}
close $file
with_output_to_variable report {
  foreach mode $modes {
    foreach corner $corners {
      report_checks -path_delay max -scene ${mode}_$corner -group_path_count 2 -format end
      report_checks -path_delay min -scene ${mode}_$corner -group_path_count 2 -format end
    }
  }
  report_checks -path_delay max -scene func_ss_100C_1v60 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -scene func_ff_n40C_1v95 -fields {slew cap fanout} -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set file [open $out_dir/timing.rpt w]
puts $file $report
close $file
