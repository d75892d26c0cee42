# deliberate bad input for scripts/clock_insertion.tcl: eight buffers inserted
# in front of the clock pin of the register behind mv_out_valid
read_db $::env(DATABASE)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

set flop ""
foreach inst [$block getInsts] {
  if {[regexp {^mv_out_valid} [$inst getName]] && [regexp {^S?DF} [[$inst getMaster] getName]]} { set flop $inst }
}
if {$flop eq ""} { error "no register behind mv_out_valid" }
set pin [$flop findITerm CLK]
set net [$pin getNet]
$pin disconnect
lassign [$flop getLocation] x y

for {set stage 0} {$stage < 8} {incr stage} {
  set cell [odb::dbInst_create $block $buffer late_clock_buffer_$stage]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$stage]
  $net setSigType CLOCK
  [$cell findITerm Y] connect $net
}
$pin connect $net
puts "[$flop getName] clocked through 8 more buffers"
write_db $::env(DAMAGED)
