# Spare clock gates of the 64-flow derivative, read after the mode's own
# constraints in both modes
#
# Each spare gate has its functional enable (GATE) tied low by a tie cell of
# its own and its test enable (SCE) on scan_en. The timer takes a clock
# gate's enable from GATE alone, so it sees every flop behind a spare gate as
# unclocked in both modes, and the scan data pin after each run of such flops
# as an unconstrained endpoint. In scan shift the gates are open, since SCE
# is high. In the functional mode they stay closed until a metal-only ECO
# moves a gate's GATE to its tie's high output; timing them open there times
# the spare flops as such an ECO uses them, which adds paths and drops none.
# Before the tree is built the gates do not exist, and nothing is set.
set spare_gate_enables [get_pins -quiet spare_*_gate/GATE]
if {[llength $spare_gate_enables]} {
  # the spare gates taken as open: GATE | SCE is high in shift, and high in
  # the functional mode once an ECO uses the gate
  set_case_analysis 1 $spare_gate_enables
}
