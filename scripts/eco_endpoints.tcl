# Setup and hold slack at the data inputs of the registers that the release
# 1.1 ECO changed or feeds anew, in one mode at one corner, for its record

foreach name {DB MODE CORNER SPEF REPORT KIT_DIR} {
  if {![info exists ::env($name)]} { error "eco_endpoints: $name is not set" }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set sram sky130_sram_1kbyte_1rw1r_32x256_8
if {![file exists $::env(SPEF)]} { error "eco_endpoints: no parasitics $::env(SPEF)" }

read_db $::env(DB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(KIT_DIR)/sram/lib/${sram}_TT_1p8V_25C.lib
set ::clock_tree_built 1
read_sdc constraints/lungfish_ura_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# credit count and read data bits 0 and 1, by register name
set groups {
  "credit count" {u_east.credits*}
  "ID read data" {u_regfile.apb_prdata\[0\]* u_regfile.apb_prdata\[1\]*}
}
set report [open $::env(REPORT) a]
dict for {group patterns} $groups {
  set registers [get_cells $patterns]
  if {[llength $registers] == 0} { error "eco_endpoints: no register matches $patterns" }
  set pins [get_pins -of_objects $registers -filter "name == D"]
  foreach check {max min} label {setup hold} {
    set path [lindex [find_timing_paths -path_delay $check -to $pins -group_path_count 1] 0]
    if {$path eq ""} { error "eco_endpoints: no $label path to $group" }
    puts $report [format "%s %s %s %s: slack %.3f ns at %s" $mode $corner $group $label \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
close $report
