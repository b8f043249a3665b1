# Libraries, layers and wire values at the slow corner

set platform_dir $::env(PLATFORM_DIR)
set kit_dir $::env(KIT_DIR)
set sram sky130_sram_1kbyte_1rw1r_32x256_8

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

# Reads a mode's constraints and stops at any warning, so that a name that
# matches nothing fails the stage instead of dropping its constraint.
proc read_constraints {file} {
  with_output_to_variable messages { read_sdc $file }
  puts -nonewline $messages
  if {[regexp {WARNING|not found|does nothing} $messages]} {
    error "constraints $file: a command matched nothing or was dropped"
  }
}

proc macro_instances {} {
  set found {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] isBlock]} { lappend found $instance }
  }
  return $found
}
