# Worst setup and hold slack of one mode at each corner, from the given constraints

# All three corners are loaded at once, as when the hand-off constraints were
# written. Their port budgets then name the same reference pin as the flow's
# constraints do. Read with one corner alone, the flow's constraints may pick
# another register, a few picoseconds from it.
foreach name {FINAL MODE SDC REPORT} {
  if {![info exists ::env($name)]} { error "sdc_slack: $name is not set" }
}
source flow/kit.tcl
set mode $::env(MODE)
set all_corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

read_db $::env(FINAL).odb
foreach corner $all_corners {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
}
read_liberty $kit_dir/sram/lib/${sram}_TT_1p8V_25C.lib
set_mode $mode
foreach corner $all_corners {
  define_scene $corner -mode $mode -liberty [list sky130_fd_sc_hd__$corner ${sram}_TT_1p8V_25C_lib]
}
foreach corner $all_corners {
  read_spef -corner $corner $::env(FINAL)_$corner.spef
}

# Any warning while reading fails the run, as in the flow.
set ::clock_tree_built 1
read_constraints $::env(SDC)

set report [open $::env(REPORT) a]
foreach corner $all_corners {
  puts $report [format "%s %s %s setup %.4f hold %.4f" $mode $corner $::env(SDC) \
    [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
close $report
