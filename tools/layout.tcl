# Options that only laypnr takes, for the layout scripts (LAYOUT_HOOKS)

# clock_tree_synthesis spends skew on timing unless -max_skew bounds it, and
# aims at the libraries' slew limit unless -max_slew names its own.
proc clock_tree_limits {skew slew} {
  list -max_skew $skew -max_slew $slew
}

# repair_timing -hold also pads ends that already meet the margin, unless
# -hold_missed_only keeps it to the ends that miss.
proc hold_repair_scope {} {
  list -hold_missed_only
}

# clock_tree_synthesis copies integrated clock gates out to their loads
# only with -clone_clock_gates, and only where the equivalence check can
# prove the copies.
proc clock_gate_copies {} {
  list -clone_clock_gates
}
