# Libraries, layers, wire values and timing scenes

set platform_dir $::env(PLATFORM_DIR)
set kit_dir $::env(KIT_DIR)
set sram sky130_sram_1kbyte_1rw1r_32x256_8

# options that only the layout tool takes
source $::env(LAYOUT_HOOKS)

proc read_layers {} {
  global platform_dir kit_dir sram
  read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
  read_lef $kit_dir/sram/lef/$sram.lef
}

proc read_timing_views {} {
  global platform_dir kit_dir sram
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty $kit_dir/sram/lib/${sram}_TT_1p8V_25C.lib
  set_dont_use {
    sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*
  }

  # layer values of the platform; signals on met2 and met3, clocks on met3 and met4
  source $platform_dir/setRC.tcl
  set_wire_rc -signal -layers {met2 met3}
  set_wire_rc -clock -layers {met3 met4}
}

# Scenes of the stages from the clock tree on: each mode at the slow and the
# fast corner. The memories have a typical view only, so it serves both
# corners, with the constraints' 10% derate on it. Shift mode is timed too,
# because there both clocks come from one tester clock, so paths between
# them have hold checks that the functional mode does not see.
set modes {func shift}
set corners {ss_100C_1v60 ff_n40C_1v95}
set corner_rc {ss_100C_1v60 max ff_n40C_1v95 min tt_025C_1v80 nom}

proc read_scenes {} {
  global platform_dir kit_dir sram modes corners
  foreach corner $corners {
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  }
  read_liberty $kit_dir/sram/lib/${sram}_TT_1p8V_25C.lib
  set_dont_use {
    sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*
  }
  source $platform_dir/setRC.tcl
  set_wire_rc -signal -layers {met2 met3}
  set_wire_rc -clock -layers {met3 met4}
  foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [list sky130_fd_sc_hd__$corner ${sram}_TT_1p8V_25C_lib]
    }
    read_constraints constraints/lungfish_ura_$mode.sdc
  }
  set_mode [lindex $modes 0]
}

# Port budgets count from the mean clock arrival once the tree is built, so
# every mode's constraints are read again after it.
proc read_constraints_again {} {
  global modes
  set ::clock_tree_built 1
  foreach mode $modes {
    set_mode $mode
    read_constraints constraints/lungfish_ura_$mode.sdc
  }
  set_mode [lindex $modes 0]
}

# scan_en and test_mode are constant in both modes, so the timer gives their
# nets no slew and repairs pass them by, yet sign-off holds them to the
# limits. This repair takes the case analysis off, so that it covers their
# nets like any other, and reads the constraints again after it.
proc repair_design_with_test_nets {args} {
  global modes
  foreach mode $modes {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  set_mode [lindex $modes 0]
  repair_design {*}$args
  foreach mode $modes {
    set_mode $mode
    read_constraints constraints/lungfish_ura_$mode.sdc
  }
  set_mode [lindex $modes 0]
}

proc report_scenes {stage} {
  global modes corners
  foreach mode $modes {
    foreach corner $corners {
      set scene ${mode}_$corner
      puts [format "%s %s: setup %.3f ns, hold %.3f ns" $stage $scene \
        [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
    }
  }
}

proc rc_rules {corner} {
  global corner_rc
  return $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $corner_rc $corner].calibre
}

# Reads a mode's constraints and stops at any warning, so that a name that
# matches nothing fails the stage instead of dropping its constraint.
proc read_constraints {file} {
  with_output_to_variable messages { read_sdc $file }
  puts -nonewline $messages
  if {[regexp {WARNING|not found|does nothing} $messages]} {
    error "constraints $file: a command matched nothing or was dropped"
  }
  east_target $file

  # the derivative's spare clock gates, once the tree stage has made them
  if {[info exists ::env(FLOWS)] && $::env(FLOWS) eq "64"} {
    read_sdc constraints/lungfish_ura_64_spares.sdc
  }
}

# The 90 MHz grade leaves 2.411 ns inside the block at the east ports. Its
# floorplan, placement, tree and routing stages aim them at EAST_TARGET_NS by
# moving the port delays out by the difference, so that repair keeps the rest
# of the budget in hand there. Every other session, the hand-off constraints
# and sign-off keep the specification's 8.7 ns.
proc east_target {file} {
  if {![info exists ::env(EAST_TARGET_NS)] || ![string match *_func.sdc $file]} return
  set outside [at_mean_arrival clk_core]
  set delay [expr {[get_property [get_clocks clk_core] period] - $::env(EAST_TARGET_NS)}]
  set east_outputs [get_ports {blk_valid blk_first blk_last blk_abort blk_clear blk_data* blk_flow* blk_keyseq* blk_bytes*}]
  set_output_delay {*}$outside -max $delay $east_outputs
  set_input_delay {*}$outside -max $delay [get_ports blk_credit]

  # Sign-off's mean-arrival register for the port budgets arrived 0.04 ns
  # before the flow's at ff, and blk_credit's hold kept only 12 ps there, so
  # its hold repair allows 0.05 ns more.
  set_input_delay {*}$outside -min -0.05 [get_ports blk_credit]
}

proc macro_instances {} {
  set found {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] isBlock]} { lappend found $instance }
  }
  return $found
}
