# Branch ECO on the routed database (64-flow derivative)
#
# The tree stage sizes the memory and spare branches on placement estimates
# and the route stage sizes them again on the global routes, but the global
# routes' estimate of a long branch wire is not the routed wire: the read
# branch of bank 0 came out with 257 ohm and 0.121 pF once routed against
# 620 ohm and 0.148 pF on the global routes, and two memory pins that sized
# to 0.107 and 0.142 ns off release 1.1's skews on the global routes stood
# 0.233 and 0.216 ns off routed. Here the routed database is extracted at ss
# and ff, and each memory branch whose pin lies over 0.12 ns off release
# 1.1's skews, and each gated spare branch whose flops lie over 0.15 ns from
# the flops' mean, while early, gets a clock delay cell: ahead of the memory
# port's gate, beside it, or between the spare branch's driver and its
# flops. A memory branch that lies over 0.12 ns off while late gets other
# sizes of its tap, delay cell and gate, a higher start or a delay cell
# ahead of its tap, and a late spare branch over 0.15 ns other sizes of its
# gate, delay cells and driver or a higher start for its gate, where that
# brings it nearer. A tree net that carries spare gates and
# lies over 0.5 ns of slew gets a stronger driver first. Last,
# the payload read is held to its budget by a setup repair of its paths
# alone. Only the new and resized cells move, and only the nets whose pins
# change are routed again.
source flow/kit.tcl
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir

read_db $::env(ROUTE_DB)
# The ECO runs in rounds, each on the last one's routed database, and names
# its cells by round.
set round $::env(ECO_ROUND)
proc eco_report {text} {
  global round
  puts "branch eco round $round: $text"
}
# The branches that a round mends: memory pins over 0.12 ns off release
# 1.1's skews and spare groups over 0.15 ns off the mean in the first two
# rounds. Each round's timer misses some of what its own moves cost, so the
# third round mends only what lies near or over the bounds (0.2 and 0.3 ns),
# so that it disturbs as little as it can.
set memory_act [expr {$round >= 3 ? 0.18 : 0.12}]
set spare_act [expr {$round >= 3 ? 0.25 : 0.15}]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_scenes
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

foreach corner $corners {
  extract_parasitics -ext_model_file [rc_rules $corner]
  write_spef $out_dir/routed_$corner.spef
}
foreach mode $modes {
  foreach corner $corners {
    read_spef -corner ${mode}_$corner $out_dir/routed_$corner.spef
  }
}

global_route -start_incremental
set touched_nets {}
set added_cells {}
set delay_masters {clkbuf_1 clkbuf_2 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s50_1}
# A delay cell ahead of a memory tap drives the wire from the start's driver
# to the tap, which can be long: bank 2's read port, with a clkbuf_2 there,
# stood 0.227 ns late after three rounds, and no delay cell's size brought
# it nearer. Stronger buffers are among its sizes.
set ahead_masters [list {*}$delay_masters clkbuf_4 clkbuf_8]

proc eco_driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getInst] }
  }
  return ""
}

# a delay cell between a driven net and the given loads, beside a cell
proc eco_delay {net loads beside name} {
  global block touched_nets added_cells
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s15_1] $name]
  set delayed [odb::dbNet_create $block ${name}_out]
  $delayed setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $delayed
  }
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $delayed
  $delay setLocation {*}[$beside getLocation]
  $delay setPlacementStatus PLACED
  list $delay $delayed
}

# Whether a resized or moved branch puts any pin of its cells, or of the
# nets that they load, over 0.5 ns of slew at ss (limit 0.75). A gate on a
# shared upper tree net, sized up for its own branch, once reached 0.904 ns
# there.
proc eco_slew_over {cells} {
  foreach inst $cells {
    foreach pin [$inst getITerms] {
      if {[$pin getNet] eq "NULL" || [$pin getSigType] in {POWER GROUND}} continue
      foreach load [[$pin getNet] getITerms] {
        if {![$load isInputSignal]} continue
        if {[get_property [get_pins [$load getName]] slew_max] > 0.5} { return 1 }
      }
    }
  }
  return 0
}

proc eco_undo {delay delayed net loads} {
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $delayed
}

# Whether a cell lies within 40 um of a cell on a net, so that hanging it
# on that net adds only a short stub. A load moved up the tree costs the
# other loads of its new net the wire that reaches it, and the timer, which
# loses a net's extracted values once its pins change, does not see that
# wire: four spare gates and a delay cell moved onto one buf_6 net, each up
# to three levels, made the payload's read registers 0.56 ns later once
# extracted, which the round had not seen.
proc eco_near {inst net} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach pin [$net getITerms] {
    set other [$pin getInst]
    if {$other eq $inst} continue
    set box [$other getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance <= 40000} { return 1 }
  }
  return 0
}

# Hangs a branch's head on a start net, directly or through the delay cell
# ahead, sized to the given master ("" for none).
proc eco_hang {head ahead start master} {
  [$head findITerm A] disconnect
  if {$ahead ne ""} { [$ahead findITerm A] disconnect }
  if {$master eq ""} {
    [$head findITerm A] connect $start
  } else {
    replace_cell [get_cells [$ahead getName]] sky130_fd_sc_hd__$master
    $ahead setLocation {*}[[eco_driver_of $start] getLocation]
    [$ahead findITerm A] connect $start
    [$head findITerm A] connect [[$ahead findITerm X] getNet]
  }
}

# Memory branches: release 1.1's skews, and the registers of each port
source flow/memory_ports.tcl
set reference_skews [dict create]
set file [open flow/memory_skew_release_1_1.txt]
foreach line [split [read $file] \n] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 8 && [regexp {/clk[01]$} [lindex $fields 0]]} {
    dict set reference_skews [lindex $fields 0] [list [lrange $fields 3 4] [lrange $fields 6 7]]
  }
}
close $file
if {[dict size $reference_skews] != 20} { error "branch eco: [dict size $reference_skews] memory pins in flow/memory_skew_release_1_1.txt, 20 expected" }

# largest distance of a pin's skews from release 1.1's, its arrival moved by
# an offset, and whether the pin is early
proc eco_memory_gap {pin_name registers offset} {
  global reference_skews
  set arrival [expr {[get_property [get_pins $pin_name] arrival_max_rise] + $offset}]
  set gap 0.0
  set early 0
  foreach group $registers base [dict get $reference_skews $pin_name] {
    if {![llength $group]} continue
    set arrivals [lmap name $group { get_property [clock_pin_of [get_cells $name]] arrival_max_rise }]
    set skews [list [expr {$arrival - [tcl::mathfunc::max {*}$arrivals]}] [expr {$arrival - [tcl::mathfunc::min {*}$arrivals]}]]
    foreach value $skews reference $base {
      if {abs($value - $reference) > $gap} {
        set gap [expr {abs($value - $reference)}]
        set early [expr {$value < $reference}]
      }
    }
  }
  list $gap $early
}

# The payload read starts at the falling edge and needs 4.233 ns after it,
# so it may take half the clk_core period and that much of the cycle (the
# memory skew report's budget, 10.9 ns at 75 MHz). This is the least slack
# of its paths that keeps that budget with 50 ps in hand.
set core_period [get_property [get_clocks clk_core] period]
set read_slack_floor [expr {$core_period - ($core_period / 2.0 + 4.233) + 0.05}]
proc eco_read_slack {pins} {
  global read_slack_floor
  set paths [find_timing_paths -path_delay max -through $pins -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { error "branch eco: no payload read path" }
  expr {[get_property [lindex $paths 0] slack] - $read_slack_floor}
}

set resized_cells {}

# Start nets of the spare gates
# The tree builder sized each tree cell for its own loads before the spare
# gates were hung on its net, and one clkbuf_1 with eight gates on its net
# reached 0.855 ns of slew at ss (limit 0.75), its eight groups 0.34 to 0.54
# ns late. Such a driver gets the smallest size of its kind that holds every
# load of its net within 0.5 ns.
proc eco_net_slew {net} {
  set slew 0.0
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} { set slew [expr {max($slew, [get_property [get_pins [$load getName]] slew_max])}] }
  }
  return $slew
}
set tree_resized 0
set start_nets [dict create]
foreach gate [$block getInsts] {
  if {![regexp {^spare_\d+_gate$} [$gate getName]]} continue
  dict set start_nets [[[$gate findITerm CLK] getNet] getName] [[$gate findITerm CLK] getNet]
}
dict for {name net} $start_nets {
  set slew [eco_net_slew $net]
  if {$slew <= 0.5} continue
  set driver [eco_driver_of $net]
  if {$driver eq "" || ![regexp {__(clkbuf|buf|clkinv|inv)_(\d+)$} [[$driver getMaster] getName] -> kind size]} {
    eco_report [format "start net %s at %.3f ns of slew, driver not a tree cell" $name $slew]
    continue
  }
  set sizes [dict get {clkbuf {1 2 4 8 16} buf {1 2 4 6 8 12 16} clkinv {1 2 4 8 16} inv {1 2 4 6 8 12 16}} $kind]
  set before [[$driver getMaster] getName]
  $driver setDoNotTouch 0
  set chosen ""
  foreach candidate $sizes {
    if {$candidate <= $size} continue
    replace_cell [get_cells [$driver getName]] sky130_fd_sc_hd__${kind}_$candidate
    if {[eco_net_slew $net] <= 0.5} {
      set chosen $candidate
      break
    }
  }
  if {$chosen eq ""} { set chosen [lindex $sizes end] }
  lappend resized_cells $driver
  foreach pin [$driver getITerms] {
    if {[$pin getNet] ne "NULL" && [$pin getSigType] ni {POWER GROUND}} { lappend touched_nets [$pin getNet] }
  }
  incr tree_resized
  eco_report [format "start net %s at %.3f ns of slew, driver %s to %s_%s, %.3f ns" $name $slew \
    [regsub {^sky130_fd_sc_hd__} $before {}] $kind $chosen [eco_net_slew $net]]
}
eco_report "$tree_resized drivers of spare gates' start nets resized"

set memory_delays 0
set memory_resized 0
set memory_worst_before 0.0
set memory_worst_after 0.0
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} continue
  foreach port {0 1} {
    set pin_name [string map {[ \\[ ] \\]} "[string map {\\ {}} [$memory getName]]/clk$port"]
    lassign [port_pins $memory $port] inputs outputs
    set registers [list [port_registers $inputs launch] [port_registers $outputs capture]]
    lassign [eco_memory_gap $pin_name $registers 0.0] gap early
    set memory_worst_before [expr {max($memory_worst_before, $gap)}]
    set result $gap
    if {$gap > $memory_act && $early} {
      set gate [eco_driver_of [[$memory findITerm clk$port] getNet]]
      if {![string match sky130_fd_sc_hd__sdlclkp_* [[$gate getMaster] getName]]} {
        error "branch eco: [$memory getName]/clk$port is not driven by its gate"
      }
      set gate_clock [$gate findITerm CLK]
      set net [$gate_clock getNet]
      $gate setDoNotTouch 0

      # A payload bank's read port clocks the payload read, which keeps its
      # budget with 50 ps in hand.
      set read_data ""
      if {$port == 1 && [string match u_payload* [$memory getName]]} {
        set read_data [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [string map {\\ {}} [$memory getName]]]] \
          -filter "direction == output && name =~ dout1*"]
      }
      set gate_arrival [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
      lassign [eco_delay $net [list $gate_clock] $gate clk_memory_eco_delay_${round}_$memory_delays] delay delayed
      # The branch wire loses its extracted values once its pins change, so
      # the arrival is moved by what the wire took up to the gate.
      set offset [expr {$gate_arrival - [get_property [get_pins [$delay getName]/A] arrival_max_rise]}]
      set cell [get_cells [$delay getName]]
      set best ""
      foreach master $delay_masters {
        replace_cell $cell sky130_fd_sc_hd__$master
        set candidate [lindex [eco_memory_gap $pin_name $registers $offset] 0]
        if {$read_data ne "" && [eco_read_slack $read_data] < 0} continue
        if {$best eq "" || $candidate < $best_gap} {
          set best $master
          set best_gap $candidate
        }
      }
      if {$best ne "" && $best_gap < $gap - 0.02} {
        replace_cell $cell sky130_fd_sc_hd__$best
        set_dont_touch $cell
        lappend touched_nets $net $delayed
        lappend added_cells $delay
        incr memory_delays
        set result $best_gap
        eco_report [format "%s %.3f ns off release 1.1's skews at ss, %.3f with %s ahead of its gate" \
          $pin_name $gap $best_gap $best]
      } else {
        eco_undo $delay $delayed $net [list $gate_clock]
        eco_report [format "%s %.3f ns off release 1.1's skews at ss, no delay cell brings it nearer" $pin_name $gap]
      }
      $gate setDoNotTouch 1
    } elseif {$gap > $memory_act} {
      # A late branch: sizes of its tap, delay cell and gate, wires as routed,
      # and the tap's input moved up the tree to a net of the same parity,
      # up to three levels. The tap stays beside the old start's driver, which
      # hangs on the net above, so the moved input's wire is short.
      set gate [eco_driver_of [[$memory findITerm clk$port] getNet]]
      set cells [list $gate]
      set cell [eco_driver_of [[$gate findITerm CLK] getNet]]
      while {[string match clk_memory_delay_* [$cell getName]] || [string match clk_memory_eco_delay_* [$cell getName]]} {
        lappend cells $cell
        set cell [eco_driver_of [[$cell findITerm A] getNet]]
      }
      if {![string match clk_memory_tap_* [$cell getName]]} {
        error "branch eco: no tap found behind [$gate getName]"
      }
      lappend cells $cell
      set tap $cell
      # the branch's head: the tap, or a delay cell that an earlier round put
      # ahead of it
      set head $tap
      set driver [eco_driver_of [[$tap findITerm A] getNet]]
      if {$driver ne "" && [string match clk_memory_eco_ahead_* [$driver getName]]} {
        lappend cells $driver
        set head $driver
      }
      set choices {}
      foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {[regexp {__sdlclkp_\d+$} $master]} {
          lappend choices {sdlclkp_1 sdlclkp_2 sdlclkp_4}
        } elseif {[regexp {__(clkbuf|clkinv)_\d+$} $master -> kind] && [string match clk_memory_tap_* [$inst getName]]} {
          lappend choices [list ${kind}_4 ${kind}_8 ${kind}_16]
        } elseif {[string match clk_memory_eco_ahead_* [$inst getName]]} {
          lappend choices $ahead_masters
        } else {
          lappend choices $delay_masters
        }
        $inst setDoNotTouch 0
      }
      set read_data ""
      if {$port == 1 && [string match u_payload* [$memory getName]]} {
        set read_data [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [string map {\\ {}} [$memory getName]]]] \
          -filter "direction == output && name =~ dout1*"]
      }
      set start [[$head findITerm A] getNet]
      set starts [list $start]
      set net $start
      set flips 0
      for {set level 0} {$level < 3} {incr level} {
        set driver [eco_driver_of $net]
        if {$driver eq "" || ![regexp {__(clk)?(buf|inv)_\d+$} [[$driver getMaster] getName] -> clock kind]} break
        if {$kind eq "inv"} { set flips [expr {!$flips}] }
        set net [[$driver findITerm A] getNet]
        if {!$flips} { lappend starts $net }
      }
      set sizes_before [lmap inst $cells { regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} }]
      # A tap strong enough for its long branch wire arrives too early from
      # one start and too late from the next: bank 2's read port, whose
      # clkbuf_16 tap drives 860 um, stood 0.467 ns late, 0.345 with its tap
      # a level up (over the 0.5 ns slew bound) and 0.477 early with it two
      # levels up. A delay cell may therefore go ahead of the tap, beside
      # the start's driver, on a branch that has none yet.
      set ahead ""
      set aheads [list ""]
      if {$head eq $tap} {
        set ahead [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1] clk_memory_eco_ahead_${round}_$memory_resized]
        set ahead_net [odb::dbNet_create $block clk_memory_eco_ahead_${round}_${memory_resized}_out]
        $ahead_net setSigType CLOCK
        [$ahead findITerm X] connect $ahead_net
        $ahead setLocation {*}[$tap getLocation]
        $ahead setPlacementStatus PLACED
        lappend aheads {*}$ahead_masters
      }
      set best [list $start "" $sizes_before]
      set best_gap $gap
      # every combination of the branch's sizes, from the gate back to the tap
      set combinations {{}}
      foreach options $choices {
        set longer {}
        foreach combination $combinations {
          foreach option $options { lappend longer [list {*}$combination $option] }
        }
        set combinations $longer
      }
      foreach candidate_start $starts {
        set near [expr {$candidate_start eq $start || [eco_near $head $candidate_start]}]
        foreach ahead_master $aheads {
          # the tap itself only where it lies near the start; the delay cell
          # ahead of it goes beside the start's driver and takes the long wire
          if {$ahead_master eq "" && !$near} continue
          eco_hang $head $ahead $candidate_start $ahead_master
          set checked $cells
          if {$ahead_master ne ""} { lappend checked $ahead }
          foreach combination $combinations {
            foreach inst $cells size $combination { replace_cell [get_cells [$inst getName]] sky130_fd_sc_hd__$size }
            set candidate [lindex [eco_memory_gap $pin_name $registers 0.0] 0]
            if {$read_data ne "" && [eco_read_slack $read_data] < 0} continue
            if {[eco_slew_over $checked]} continue
            if {$candidate < $best_gap} {
              set best [list $candidate_start $ahead_master $combination]
              set best_gap $candidate
            }
          }
        }
      }
      lassign $best best_start best_ahead best_sizes
      if {$best_gap >= $gap - 0.02} {
        set best_start $start
        set best_ahead ""
        set best_sizes $sizes_before
      }
      eco_hang $head $ahead $best_start $best_ahead
      foreach inst $cells size $best_sizes { replace_cell [get_cells [$inst getName]] sky130_fd_sc_hd__$size }
      if {$ahead ne ""} {
        if {$best_ahead ne ""} {
          set_dont_touch [get_cells [$ahead getName]]
          lappend added_cells $ahead
          lappend touched_nets $ahead_net
        } else {
          odb::dbInst_destroy $ahead
          odb::dbNet_destroy $ahead_net
        }
      }
      if {[list $best_start $best_ahead $best_sizes] ne [list $start "" $sizes_before]} {
        foreach inst $cells size $best_sizes before $sizes_before {
          if {$size eq $before} continue
          lappend resized_cells $inst
          foreach pin [$inst getITerms] {
            if {[$pin getNet] ne "NULL" && [$pin getSigType] ni {POWER GROUND}} { lappend touched_nets [$pin getNet] }
          }
        }
        if {$best_start ne $start || $best_ahead ne ""} { lappend touched_nets $start $best_start }
        incr memory_resized
        set result $best_gap
        eco_report [format "%s %.3f ns off release 1.1's skews at ss, late, %.3f with %s%s on start %d of %d" $pin_name $gap $best_gap \
          [join $best_sizes] [expr {$best_ahead eq "" ? "" : " and $best_ahead ahead of the tap"}] \
          [expr {[lsearch -exact $starts $best_start] + 1}] [llength $starts]]
      } else {
        eco_report [format "%s %.3f ns off release 1.1's skews at ss, late, no sizes bring it nearer" $pin_name $gap]
      }
      foreach inst $cells { $inst setDoNotTouch 1 }
    }
    set memory_worst_after [expr {max($memory_worst_after, $result)}]
  }
}
eco_report [format "%d memory branches given a delay cell and %d resized, pins at most %.3f ns off release 1.1's skews at ss (%.3f before)" \
  $memory_delays $memory_resized $memory_worst_after $memory_worst_before]

# Spare branches: the gated groups' flops against the mean
proc eco_flop_mean {property} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set name [get_full_name [$pin instance]]
    if {[[[[ord::get_db_block] findInst $name] getMaster] isBlock] || [string match spare_* $name]} continue
    set sum [expr {$sum + [get_property $pin $property]}]
    incr count
  }
  expr {$sum / $count}
}
set mean_ss [eco_flop_mean arrival_max_rise]
set mean_ff [eco_flop_mean arrival_min_rise]
proc eco_spare_gap {pins} {
  global mean_ss mean_ff
  set gap 0.0
  set early 0
  foreach pin $pins {
    foreach value [list [expr {[get_property $pin arrival_max_rise] - $mean_ss}] [expr {[get_property $pin arrival_min_rise] - $mean_ff}]] {
      if {abs($value) > $gap} {
        set gap [expr {abs($value)}]
        set early [expr {$value < 0}]
      }
    }
  }
  list $gap $early
}

set spare_delays 0
set spare_resized 0
set spare_worst_before 0.0
set spare_worst_after 0.0
foreach gate [$block getInsts] {
  if {![regexp {^(spare_\d+)_gate$} [$gate getName] -> group]} continue
  set flops [lmap name {flop0 flop1} { [$block findInst ${group}_$name] findITerm CLK }]
  set pins [lmap flop $flops { get_pins [[$flop getInst] getName]/CLK }]
  lassign [eco_spare_gap $pins] gap early
  set spare_worst_before [expr {max($spare_worst_before, $gap)}]
  set result $gap
  if {$gap > $spare_act && $early} {
    set net [[lindex $flops 0] getNet]
    set driver [eco_driver_of $net]
    lassign [eco_delay $net $flops $driver clk_spare_eco_delay_${round}_$spare_delays] delay delayed
    set cell [get_cells [$delay getName]]
    set best ""
    foreach master $delay_masters {
      replace_cell $cell sky130_fd_sc_hd__$master
      set candidate [lindex [eco_spare_gap $pins] 0]
      if {$best eq "" || $candidate < $best_gap} {
        set best $master
        set best_gap $candidate
      }
    }
    if {$best_gap < $gap - 0.02} {
      replace_cell $cell sky130_fd_sc_hd__$best
      set_dont_touch $cell
      lappend touched_nets $net $delayed
      lappend added_cells $delay
      incr spare_delays
      set result $best_gap
      eco_report [format "%s %.3f ns off the flops' mean, %.3f with %s after its driver" $group $gap $best_gap $best]
    } else {
      eco_undo $delay $delayed $net $flops
    }
  } elseif {$gap > $spare_act} {
    # a late branch: sizes of its gate, delay cells and driver, wires as routed
    set driver [eco_driver_of [[lindex $flops 0] getNet]]
    while {[string match clk_spare_eco_delay_* [$driver getName]]} { set driver [eco_driver_of [[$driver findITerm A] getNet]] }
    # The route stage may have put a delay cell on the branch, which gets
    # the delay cells' sizes too.
    set cells [list $gate]
    set choices [list {sdlclkp_1 sdlclkp_2 sdlclkp_4}]
    set tap [eco_driver_of [[$driver findITerm A] getNet]]
    while {[string match clk_spare_repeater_* [$tap getName]] || [string match clk_spare_delay_* [$tap getName]]} {
      if {[string match clk_spare_delay_* [$tap getName]]} {
        lappend cells $tap
        lappend choices $delay_masters
      }
      set tap [eco_driver_of [[$tap findITerm A] getNet]]
    }
    if {![string match clk_spare_driver_* [$driver getName]] || ![string match clk_spare_tap_* [$tap getName]]} {
      error "branch eco: no driver and tap found on the branch of $group"
    }
    # The tap keeps its clkbuf_8, which the spare plan fixes (scripts/spare_reach.py).
    lappend cells $driver
    lappend choices {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16}
    set sizes_before [lmap inst $cells { regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} }]
    foreach inst $cells { $inst setDoNotTouch 0 }
    # The gate's clock input may also move up the tree, to a net of the same
    # parity up to three levels above: spare_67's gate hung on a buf_1 with
    # five loads, which took 0.45 ns, and stood 0.328 ns late with no size
    # of its branch bringing it nearer.
    set start [[$gate findITerm CLK] getNet]
    set starts [list $start]
    set net $start
    set flips 0
    for {set level 0} {$level < 3} {incr level} {
      set up [eco_driver_of $net]
      if {$up eq "" || ![regexp {__(clk)?(buf|inv)_\d+$} [[$up getMaster] getName] -> clock kind]} break
      if {$kind eq "inv"} { set flips [expr {!$flips}] }
      set net [[$up findITerm A] getNet]
      if {!$flips} { lappend starts $net }
    }
    set best [list $start $sizes_before]
    set best_gap $gap
    set combinations {{}}
    foreach options $choices {
      set longer {}
      foreach combination $combinations {
        foreach option $options { lappend longer [list {*}$combination $option] }
      }
      set combinations $longer
    }
    foreach candidate_start $starts {
      if {$candidate_start ne $start && ![eco_near $gate $candidate_start]} continue
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $candidate_start
      foreach combination $combinations {
        foreach inst $cells size $combination { replace_cell [get_cells [$inst getName]] sky130_fd_sc_hd__$size }
        set candidate [lindex [eco_spare_gap $pins] 0]
        if {[eco_slew_over $cells]} continue
        if {$candidate < $best_gap} {
          set best [list $candidate_start $combination]
          set best_gap $candidate
        }
      }
    }
    if {$best_gap >= $gap - 0.02} { set best [list $start $sizes_before] }
    lassign $best best_start best_sizes
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $best_start
    foreach inst $cells size $best_sizes { replace_cell [get_cells [$inst getName]] sky130_fd_sc_hd__$size }
    if {$best ne [list $start $sizes_before]} {
      foreach inst $cells size $best_sizes before $sizes_before {
        if {$size eq $before} continue
        lappend resized_cells $inst
        foreach pin [$inst getITerms] {
          if {[$pin getNet] ne "NULL" && [$pin getSigType] ni {POWER GROUND}} { lappend touched_nets [$pin getNet] }
        }
      }
      if {$best_start ne $start} { lappend touched_nets $start $best_start }
      incr spare_resized
      set result $best_gap
      eco_report [format "%s %.3f ns off the flops' mean, late, %.3f with %s on start %d of %d" $group $gap $best_gap \
        [join $best_sizes] [expr {[lsearch -exact $starts $best_start] + 1}] [llength $starts]]
    } else {
      eco_report [format "%s %.3f ns off the flops' mean, late, no sizes or start bring it nearer" $group $gap]
    }
    foreach inst $cells { $inst setDoNotTouch 1 }
  }
  set spare_worst_after [expr {max($spare_worst_after, $result)}]
}
eco_report [format "%d spare branches given a delay cell and %d resized, gated spare flops at most %.3f ns off the mean at ss or ff (%.3f before)" \
  $spare_delays $spare_resized $spare_worst_after $spare_worst_before]

# Payload read
# Its paths alone get the budget as a maximum delay here, with the extracted
# values, and a setup repair; no other path misses setup, so the repair
# touches only these. The paths start at the memory's falling clock edge,
# and a maximum delay counts from the launching edge, so the budget from the
# rising edge loses half a period. The tree and route stages once held the
# paths to the budget itself, which held nothing (6.4 ns of slack against it
# while the read took 11.172 ns), and with the half period taken off there
# the memory branches, sized around the repaired paths, came out with 12 of
# 20 pins over 0.2 ns off release 1.1's skews (0.268 at worst).
set read_pins [get_pins u_payload.g_bank*.u_bank.u_macro/dout1*]
set read_budget [expr {$core_period / 2.0 + 4.233}]
set masters_before [dict create]
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
set read_before [expr {$read_budget - [eco_read_slack $read_pins] - 0.05}]
set read_ends [get_pins u_payload.read_data*/D]
set_max_delay [expr {$read_budget - $core_period / 2.0}] -through $read_pins -to $read_ends
repair_timing -setup -setup_margin 0.05
unset_path_exceptions -through $read_pins -to $read_ends

# Slews
# A round's routing and antenna diodes can put a net over the slew limit.
# Each round repairs the slews that it finds on the extracted wires, and the
# next round sees what the last one's routing left. The scan enable's nets
# are held constant by case analysis in both modes, so the timer gives them
# no slew and a plain repair, even with -case_ports, passed them by: the
# branch to bank 4's write gate, an inv_1 with two antenna diodes of the
# route stage on its wire, stood at 0.781 ns at ss by the sign-off's
# extraction (limit 0.75) and at 0.710 by this one. The repair here takes
# the case analysis off, and its margin of 20% covers the difference
# between the two extractions.
repair_design_with_test_nets -slew_margin 20 -cap_margin 0

# Hold
# The branches' new arrivals move hold at their registers, and the route
# stage's hold repair saw the tree as it was: branch changes that made the
# payload's read registers later left 9 ends 31 ps short of hold at ff by
# the sign-off's timing. Each round repairs hold on the extracted wires.
repair_timing -hold -hold_margin 0.05 {*}[hold_repair_scope]
set read_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} continue
  if {[lsearch -exact $added_cells $inst] >= 0} continue
  lappend resized_cells $inst
  incr read_cells
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && [$pin getSigType] ni {POWER GROUND}} { lappend touched_nets [$pin getNet] }
  }
}
eco_report [format "payload read %.3f ns before the repair, %.3f after (budget %.3f); %d cells added or resized for it, for slews and for hold" \
  $read_before [expr {$read_budget - [eco_read_slack $read_pins] - 0.05}] $read_budget $read_cells]

# Legalize the new and resized cells, unchanged cells held in place, and
# route the nets whose pins changed.
set statuses [dict create]
set touch [dict create]
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added_cells $inst] < 0 && [lsearch -exact $resized_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
  # a resized cell must move where its new width overlaps
  if {[lsearch -exact $resized_cells $inst] >= 0} {
    dict set touch [$inst getName] [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
  }
}
remove_fillers
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} { $inst setPlacementStatus [dict get $statuses [$inst getName]] }
  if {[dict exists $touch [$inst getName]]} { $inst setDoNotTouch [dict get $touch [$inst getName]] }
}
check_placement -verbose
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
eco_report "[llength $added_cells] delay cells, [llength $touched_nets] nets routed again"

lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
with_output_to_variable antennas { check_antennas }
puts -nonewline $antennas
if {![regexp {Found (\d+) net violations} $antennas -> count]} { error "branch eco: no antenna count in the report" }
if {$count} {
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}

write_db $out_dir/route.odb
