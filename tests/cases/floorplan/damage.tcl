# deliberate bad input for scripts/check_floorplan.tcl: bank 2 mirrored so that its
# pins face east, mv_out_data[5] moved off the offset of mv_in_data[5], and both pins
# of bit 6 moved down to M4, which the banks block
read_db $::env(DATABASE)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {\[2\\?\]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
  }
}

set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set pin [lindex [[$block findBTerm {mv_out_data[5]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {round(2.0 * $unit)}]
set rect [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$rect

foreach name {mv_in_data[6] mv_out_data[6]} {
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer M4] {*}$rect
}

write_db $::env(DAMAGED)
