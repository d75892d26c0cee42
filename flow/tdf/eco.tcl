# Yosys maps flops to DFFHQN, which has a scan twin, so each one is rebuilt here as
# SDFH with SE on the scan enable. SI takes the flop's own QN until the chains are
# stitched, which holds every flop in shift and leaves no scan input floating.
# Synchronizer first stages stay plain flops, so that their possibly metastable
# output reaches nothing but the second stage, in shift as well.
set block [ord::get_db_block]
set scan_enable [$block findNet $scan_enable_port]
set synchronizer_first_stage *first_stage*
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![dict exists $scan_swaps $old_master]} continue
  if {[string match $synchronizer_first_stage $name]} {
    incr kept
    continue
  }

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
puts "scan swap: $swapped flops, $kept synchronizer first stages kept plain"
