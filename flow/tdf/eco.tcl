# Yosys maps flops to DFFHQN, which has a scan twin, so each one is rebuilt here as
# SDFH with SE on the scan enable. SI takes the flop's own QN until the chains are
# stitched, which holds every flop in shift and leaves no scan input floating.
set block [ord::get_db_block]
set scan_enable [$block findNet $scan_enable_port]
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![dict exists $scan_swaps $old_master]} continue

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_swaps $old_master]] $name]
  foreach pin {D CLK QN} {
    [$flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan swap: $swapped flops"
