# Prints the [power] feed points of tdf_pair for signoff/tdf_pair.toml. Bumps sit on
# a square grid, VDD and VSS alternating like a checkerboard, and each bump feeds the
# M9 straps of its net that lie under its pad, at the bump's height.
set database $::env(DATABASE)
source flow/tdf_pair/setup.tcl
set pad_width 16.0
set layer M9

read_db $database
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($unit)}]
set height [expr {[$die yMax] / double($unit)}]

# strap centres on the top layer
foreach name {VDD VSS} {
  set straps($name) {}
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in $database"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne $layer} continue
      lappend straps($name) [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    }
  }
  set straps($name) [lsort -real -unique $straps($name)]
  if {![llength $straps($name)]} {
    error "net $name has no straps on $layer"
  }
}

# The array reaches to within about half a pitch of every edge: with whole pitches
# only, run-5's rows stopped 42 um short of the north edge, and the margin's clock
# root, fed over that length of M9, dropped 4.0 % on VSS.
set columns [expr {int(round($width / $bump_pitch))}]
set rows [expr {int(round($height / $bump_pitch))}]
set x_start [expr {($width - ($columns - 1) * $bump_pitch) / 2}]
set y_start [expr {($height - ($rows - 1) * $bump_pitch) / 2}]
foreach name {VDD VSS} {
  set points($name) {}
}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x_start + $column * $bump_pitch}]
    set y [expr {$y_start + $row * $bump_pitch}]
    set fed 0
    foreach strap $straps($name) {
      if {abs($strap - $x) <= $pad_width / 2} {
        lappend points($name) [format {["%s", %.3f, %.3f]} $layer $strap $y]
        incr fed
      }
    }
    if {!$fed} {
      error "bump at $x $y has no $name strap under its pad"
    }
  }
}

puts "\[power\]"
foreach name {VDD VSS} {
  puts "sources.$name = \[[join $points($name) {, }]\]"
}
