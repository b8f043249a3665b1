# Memory clock gates at their pins
# Each macro clock pin hangs on its port's clock gate. Global placement puts
# the gate beside its enable logic, up to 850 um from the pin, where an
# sdlclkp_1 cannot drive the wire (0.099 pF). The gate is moved onto the pin
# here, so the long branch of the tree ends at the gate's clock input, and
# the next legalization takes it to the nearest free site.
set moves {}
foreach memory [macro_instances] {
  foreach name {clk0 clk1} {
    set pin [$memory findITerm $name]
    set gate ""
    foreach load [[$pin getNet] getITerms] {
      if {[$load isOutputSignal]} { set gate [$load getInst] }
    }
    if {$gate eq "" || ![string match sky130_fd_sc_hd__sdlclkp_* [[$gate getMaster] getName]]} {
      error "memory_gates: [$memory getName]/$name is not driven by a clock gate"
    }

    lassign [$pin getAvgXY] found pin_x pin_y
    set master [$gate getMaster]
    set gate_x [expr {$pin_x - [$master getWidth] / 2}]
    set gate_y [expr {$pin_y - [$master getHeight] / 2}]
    lassign [$gate getLocation] old_x old_y
    lappend moves [expr {abs($gate_x - $old_x) + abs($gate_y - $old_y)}]
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED
  }
}
set total [ord::dbu_to_microns [tcl::mathop::+ {*}$moves]]
puts [format "memory gates: %d moved to their pins, %.0f um on average, %.0f um at most" \
  [llength $moves] [expr {$total / [llength $moves]}] [ord::dbu_to_microns [tcl::mathfunc::max {*}$moves]]]
