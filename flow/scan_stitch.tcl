# Scan chains
# Eight chains, stitched by location after global placement. The flops of each
# clock domain are ordered along a serpentine of horizontal bands, pclk first,
# and that order is cut into eight runs of equal length. Where a chain passes
# from a pclk flop to a clk_core flop it goes through a lockup latch that opens
# while the pclk flop's clock is low. No chain ends on a synchronizer's first
# stage (the spare flops, with D tied low, count as such): such a flop trades
# places with the nearest one before it.

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# clock port of a clock pin, through buffers, inverters and clock gates
proc clock_port {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] { return [$port getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} { set input [$cell findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# what drives a data pin, through buffers and inverters
proc data_source {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return port }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return none }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![regexp {__(buf|inv|clkbuf|clkinv)_} $master]} { return $cell }
    set net [[$cell findITerm A] getNet]
  }
  return none
}

# flops and their domains
set flops {}
foreach cell [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$cell getMaster] getName]]} continue
  set port [clock_port [$cell findITerm CLK]]
  if {$port ni {clk_core pclk}} {
    error "scan: [$cell getName] is clocked from '$port', not from clk_core or pclk"
  }
  dict set domain $cell $port
  lappend flops $cell
}

# A flop is a synchronizer's first stage if its data comes from the other
# domain, from a port or from a tie cell.
proc first_stage {cell} {
  global domain
  set source [data_source [$cell findITerm D]]
  if {$source in {port none}} { return 1 }
  if {[string match *conb* [[$source getMaster] getName]]} { return 1 }
  if {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $cell]} { return 1 }
  return 0
}

# serpentine order within a domain
set core [$block getCoreArea]
set band [expr {int(sqrt(double([$core dx]) * [$core dy] / [llength $flops]))}]
proc serpentine {cells band} {
  set keyed {}
  foreach cell $cells {
    lassign [$cell getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $cell]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}
set order {}
foreach port {pclk clk_core} {
  set members [lmap cell $flops { expr {[dict get $domain $cell] eq $port ? $cell : [continue]} }]
  lappend order {*}[serpentine $members $band]
}

# cut into chains of equal length
set total [llength $order]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {($total - $start) / ($chain_count - $chain)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]

  # No chain starts on a spare flop either: its clock may lie off the tree's
  # mean, and the chain's first flop is the scan input's port register.
  for {set index 0} {$index < [llength $members] && [string match spare_* [[lindex $members $index] getName]]} {incr index} {}
  if {$index == [llength $members]} { error "scan: chain $chain holds only spare flops" }
  if {$index > 0} {
    set moved [lindex $members $index]
    set members [linsert [lreplace $members $index $index] 0 $moved]
  }
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index >= 0 && [first_stage [lindex $members $index]]} {incr index -1} {}
  if {$index < 0} { error "scan: chain $chain holds only synchronizer first stages" }
  if {$index != $last} {
    set moved [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $moved
  }
  lappend chains $members
  incr start $length
}

# remove what drove the scan outputs (ties and buffers) before they are rewired
proc remove_dead_drivers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set loads 0
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { set driver [$pin getInst] } else { incr loads }
  }
  if {$loads || $driver eq ""} return
  set inputs [lmap pin [$driver getITerms] { expr {[$pin isInputSignal] ? [$pin getNet] : [continue]} }]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs { remove_dead_drivers $input }
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "scan: no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# stitch
set latch_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]
set latches 0
set report [open $::env(FLOW_OUT)/chains.txt w]
puts $report "chain\tflops\tlatches\tfirst\tlast"
set chain 0
foreach members $chains {
  set previous ""
  set chain_latches 0
  foreach cell $members {
    set scan_data [$cell findITerm SCD]
    if {$previous eq ""} {
      $scan_data connect [port_net $block "scan_in\[$chain\]"]
    } elseif {[dict get $domain $previous] ne [dict get $domain $cell]} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$latches]
      set latch_out [odb::dbNet_create $block scan_lockup_${latches}_q]
      [$latch findITerm D] connect [[$previous findITerm Q] getNet]
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_out
      $scan_data connect $latch_out
      $latch setLocation {*}[$cell getLocation]
      $latch setPlacementStatus PLACED
      incr latches
      incr chain_latches
    } else {
      $scan_data connect [[$previous findITerm Q] getNet]
    }
    set previous $cell
  }

  set output [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$output getNet]
  $output disconnect
  remove_dead_drivers $old_net
  $output connect [[$previous findITerm Q] getNet]

  puts $report "$chain\t[llength $members]\t$chain_latches\t[[lindex $members 0] getName]\t[$previous getName]"
  incr chain
}
close $report
global_connect
puts "scan: [llength $flops] flops in $chain_count chains, $latches lockup latches"
