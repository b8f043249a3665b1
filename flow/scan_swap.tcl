# Scan flops
# Every flop becomes its scan twin (dfrtp to sdfrtp and so on) under its own
# name, with SCE on scan_en. The scan data pins stay open until the chains are
# stitched after global placement. The twins have more pins, so odb cannot
# swap the master in place: each twin is made anew and takes over the nets.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach flop [$block getInsts] {
  set master [[$flop getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $master -> kind]} continue
  set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$kind]
  if {$twin eq "NULL"} {
    error "scan: $master of [$flop getName] has no scan twin"
  }

  set name [$flop getName]
  set scan_flop [odb::dbInst_create $block $twin scan_swap_$swapped]
  foreach pin [$flop getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set pin_name [[$pin getMTerm] getName]
    $pin disconnect
    [$scan_flop findITerm $pin_name] connect $net
  }
  odb::dbInst_destroy $flop
  $scan_flop rename $name
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flops are scan flops"
