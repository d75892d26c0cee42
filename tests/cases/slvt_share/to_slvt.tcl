# deliberate bad input for scripts/slvt_share.tcl: every second standard cell
# swapped to its SLVT twin, half the cells against a limit of a quarter
read_db $::env(DATABASE)
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_[LR]$} $name -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {[incr index] % 2} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "$swapped of $index cells swapped to SLVT"
write_db $::env(DAMAGED)
