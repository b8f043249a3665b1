# Synthesis of lungfish_ura at the slow corner
# Usage: gatesyn tools/synth.tcl OUT_DIR KIT_DIR SDC RTL_FILES...
lassign $argv out_dir kit_dir sdc_file
set rtl_files [lrange $argv 3 end]
set top lungfish_ura
file mkdir $out_dir

set_thread_count 4

# libraries: the first sets the units, the memory view comes last
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $cell_lib
read_liberty $kit_dir/sram/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# wire loads from the layers, not from the library's model
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit_dir/sram/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# cells that must not appear
# Scan flops come in by a swap after the floorplan, so synthesis maps to plain
# flops only. Enable flops would turn into the slower sedfxtp at that swap.
set_dont_use {
  sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dl* sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfsbp* sky130_fd_sc_hd__dfrbp*
  sky130_fd_sc_hd__dfxbp* sky130_fd_sc_hd__dfrtn*
}

# registers stay as written, for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay apart by name only, so cells can be counted by unit
set_keep_hierarchy -all -across

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
write_register_record -flat $out_dir/registers.tsv

# cells, registers and area by unit (instance prefix u_<unit>)
foreach cell [get_cells *] {
  set unit top
  regexp {^(u_[A-Za-z0-9_]+)[./]} [get_full_name $cell] -> unit
  if {![info exists unit_cells($unit)]} {
    set unit_cells($unit) 0
    set unit_registers($unit) 0
    set unit_area($unit) 0.0
  }
  incr unit_cells($unit)
  set unit_area($unit) [expr {$unit_area($unit) + [get_property $cell area]}]
}
foreach cell [all_registers -cells] {
  set unit top
  regexp {^(u_[A-Za-z0-9_]+)[./]} [get_full_name $cell] -> unit
  incr unit_registers($unit)
}
set file [open $out_dir/units.txt w]
puts $file [format "%-16s %8s %10s %12s" unit cells registers area_um2]
foreach unit [lsort [array names unit_cells]] {
  puts $file [format "%-16s %8d %10d %12.0f" $unit $unit_cells($unit) $unit_registers($unit) $unit_area($unit)]
}
close $file

write_netlist -flat -paths $out_dir/$top.v
