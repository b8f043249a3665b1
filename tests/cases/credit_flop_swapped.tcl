# deliberate test bug: credit count bit 1 of release 1.0's final database on a set flop instead of a reset flop
set db_file build/flow/final/lungfish_ura.odb
read_db $db_file
set block [ord::get_db_block]

set net [$block findNet "u_east.credits\[1\]"]
if {$net eq "NULL"} { error "credit_flop_swapped: no net u_east.credits\[1\]" }
set flop ""
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} { set flop [$iterm getInst] }
}
if {$flop eq "" || [[$flop getMaster] getName] ne "sky130_fd_sc_hd__sdfrtp_1"} {
  error "credit_flop_swapped: u_east.credits\[1\] does not come from a sky130_fd_sc_hd__sdfrtp_1"
}

# same name, place and nets, with SET_B where RESET_B was
set name [$flop getName]
set location [$flop getLocation]
set orient [$flop getOrient]
set status [$flop getPlacementStatus]
set pins {}
foreach iterm [$flop getITerms] {
  if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
}
odb::dbInst_destroy $flop
set swapped [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__sdfstp_1] $name]
$swapped setOrient $orient
$swapped setLocation {*}$location
$swapped setPlacementStatus $status
foreach {pin net} $pins {
  if {$pin eq "RESET_B"} { set pin SET_B }
  [$swapped findITerm $pin] connect $net
}
puts "credit_flop_swapped: $name is now a [[$swapped getMaster] getName]"
write_db $db_file
