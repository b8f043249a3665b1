# Registers of a memory port
# The walk crosses logic only, from the port's inputs back to the registers
# that launch them and from its read data on to the registers that capture
# it. A clock gate whose enable the read data reaches counts as a capture
# register. Another memory or a block port ends the walk.
proc is_register {instance} {
  regexp {__(s?e?df|dl[xr]|sdlclkp)} [[$instance getMaster] getName]
}
proc port_registers {pins direction} {
  set found {}
  set seen {}
  set nets {}
  foreach pin $pins {
    if {[$pin getNet] ne "NULL"} { lappend nets [$pin getNet] }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      if {$direction eq "launch" ? ![$pin isOutputSignal] : ![$pin isInputSignal]} continue
      set instance [$pin getInst]
      set name [$instance getName]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {[[$instance getMaster] isBlock]} continue
      if {[is_register $instance]} {
        lappend found $name
        continue
      }
      foreach other [$instance getITerms] {
        if {($direction eq "launch" ? [$other isInputSignal] : [$other isOutputSignal]) && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
    if {[dict size $seen] > 20000} { error "memory ports: the walk from a memory port passes 20000 cells" }
  }
  return $found
}

proc clock_pin_of {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} { return $pin }
  }
  error "memory ports: register [get_full_name $instance] has no clock pin"
}

# The pins of a memory's port that its registers launch and capture
proc port_pins {memory port} {
  set inputs {}
  set outputs {}
  foreach pin [$memory getITerms] {
    set terminal [[$pin getMTerm] getName]
    if {[regexp "^(csb|web|wmask|addr|din)$port" $terminal]} { lappend inputs $pin }
    if {[regexp "^dout$port" $terminal]} { lappend outputs $pin }
  }
  list $inputs $outputs
}
