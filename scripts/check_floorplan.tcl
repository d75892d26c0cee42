source flow/common/kit.tcl
source flow/tdf/setup.tcl

set database $::env(DATABASE)
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$tech getDbUnitsPerMicron]
set failures 0

proc result {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  global unit
  return [expr {$value / double($unit)}]
}

proc near {a b {tolerance 0.0005}} {
  expr {abs($a - $b) <= $tolerance}
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x [microns [$die dx]]
set die_y [microns [$die dy]]
result outline [expr {[near $die_x $die_width] && [near $die_y $die_height]}] \
  "die $die_x x $die_y um, planned $die_width x $die_height"
set ratio [expr {$die_y / $die_x}]
result aspect [expr {abs($ratio - 4.0) <= 0.02}] "height over width [format %.3f $ratio]"
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
result core_margin [expr {[near $core_x0 $core_margin] && [near $core_y0 $core_margin] \
  && [near [expr {$die_x - $core_x1}] $core_margin] && [near [expr {$die_y - $core_y1}] $core_margin]}] \
  "core ($core_x0 $core_y0) ($core_x1 $core_y1)"

# utilization: cells, taps and macros over the core
set cell_area 0
set banks {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    lappend banks $inst
  } else {
    lappend cells $inst
  }
}
set core_area [expr {[$core dx] * double([$core dy])}]
set utilization [expr {$cell_area / $core_area}]
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  "[format %.3f $utilization], target $target_utilization +/- $utilization_tolerance"

# banks
result bank_count [expr {[llength $banks] == $bank_count}] "[llength $banks] macros, $bank_count planned"
set previous_y ""
set indexed {}
foreach inst $banks {
  set name [$inst getName]
  set box [$inst getBBox]
  set problems {}
  if {[[$inst getMaster] getName] ne $bank_master} { lappend problems "master [[$inst getMaster] getName]" }
  if {![regexp {(\d+)[^0-9]*$} $name -> index]} { lappend problems "no bank index in the name" }
  if {[$inst getOrient] ne "R0"} { lappend problems "orientation [$inst getOrient]" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "status [$inst getPlacementStatus]" }
  if {![near [microns [$box xMax]] $core_x1]} { lappend problems "east edge [microns [$box xMax]] off the core edge" }
  if {[$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} { lappend problems "outside the core" }
  set y [microns [$box yMin]]
  if {abs($y / $bank_grid - round($y / $bank_grid)) > 1e-6} { lappend problems "origin $y off the $bank_grid um grid" }
  if {[$box xMin] % [$tech getManufacturingGrid] || [$box yMin] % [$tech getManufacturingGrid]} { lappend problems "off the manufacturing grid" }

  # signal pins must face west into the logic
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[[$iterm getBBox] xMin] != [$box xMin]} {
      lappend problems "pin [[$iterm getMTerm] getName] not on the west edge"
      break
    }
  }
  foreach other $banks {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax] && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  lappend indexed [list $index $y $name]
  result bank/$name [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems ", "] : "R0 at ([microns [$box xMin]] $y), pins west"}]
}
set order [lmap entry [lsort -integer -index 0 $indexed] { lindex $entry 1 }]
result bank_order [expr {$order eq [lsort -real -decreasing $order]}] "bank 0 at the north, origins $order"

# halo and pin keep-out
# Cells are judged against the keep-outs once legalized. Global placement may still
# leave some over a blockage, which legalization removes.
set legal [expr {[info exists ::env(LEGAL)] && $::env(LEGAL)}]
set halo [expr {round($bank_halo * $unit)}]
set keepout [expr {round($bank_pin_keepout * $unit)}]
foreach inst $banks {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $keepout}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [$box xMax]
  set y1 [expr {[$box yMax] + $halo}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} { set covered 1 }
  }
  set intruders {}
  foreach cell [expr {$legal ? $cells : {}}] {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      lappend intruders [$cell getName]
    }
  }
  result keepout/[$inst getName] [expr {$covered && ![llength $intruders]}] \
    "blockage [expr {$covered ? "present" : "missing"}], [llength $intruders] cells inside [lrange $intruders 0 2]"
}

# pins
proc edge_of {bterm} {
  global die_x die_y
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[microns [$box yMax]] >= $die_y - 0.001} { return north }
  if {[microns [$box yMin]] <= 0.001} { return south }
  if {[microns [$box xMin]] <= 0.001} { return west }
  if {[microns [$box xMax]] >= $die_x - 0.001} { return east }
  return inside
}

proc pin_layer {bterm} {
  [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName
}

proc pin_center {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set planned {
  {costs_* prefetch_* core_clk ring_clk core_rst_n ring_rst_n} north
  {results_* writeback_* scan_*} south
  {mv_in_* ring_in_*} west
  {mv_out_* ring_out_*} east
}
set misplaced {}
set checked 0
set positions {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr checked
  if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  set edge ""
  foreach {patterns side} $planned {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set edge $side }
    }
  }
  set layer [pin_layer $bterm]
  set layers [dict get [dict create north $north_layers south $south_layers west $side_layer east $side_layer] $edge]
  if {[edge_of $bterm] ne $edge} { lappend misplaced "$name on [edge_of $bterm], planned $edge" }
  if {$layer ni $layers} { lappend misplaced "$name on $layer, planned $layers" }
  dict set positions $name [pin_center $bterm]
}
result pin_sides [expr {![llength $misplaced]}] "$checked signal ports, [llength $misplaced] off plan [lrange $misplaced 0 3]"

# lanes and clocks on the north edge
set middle [expr {$die_x / 2}]
set wrong {}
dict for {name center} $positions {
  set x [lindex $center 0]
  if {[regexp {^costs_tdata\[(\d+)\]$} $name -> bit]} {
    if {($bit < 136) != ($x < $middle)} { lappend wrong "$name at $x" }
  }
  if {$name in {core_clk ring_clk core_rst_n ring_rst_n} && abs($x - $middle) > $clock_pin_span / 2} {
    lappend wrong "$name at $x"
  }
}
result north_order [expr {![llength $wrong]}] "lane 0 west and lane 1 east of $middle um, clocks and resets within [expr {$clock_pin_span / 2}] um of it [lrange $wrong 0 3]"

# each east pin at the offset and layer of its west counterpart, above the banks' layers
set column_y0 [tcl::mathfunc::min {*}[lmap inst $banks { microns [[$inst getBBox] yMin] }]]
set column_y1 [tcl::mathfunc::max {*}[lmap inst $banks { microns [[$inst getBBox] yMax] }]]
set unpaired {}
dict for {name center} $positions {
  if {![regexp {^(mv|ring)_out_(.*)$} $name -> chain rest]} continue
  set partner ${chain}_in_$rest
  set y [lindex $center 1]
  if {![dict exists $positions $partner] || ![near $y [lindex [dict get $positions $partner] 1]]
      || [pin_layer [$block findBTerm $name]] ne [pin_layer [$block findBTerm $partner]]} {
    lappend unpaired $name
  }
  set layer [pin_layer [$block findBTerm $name]]
  if {$y >= $column_y0 && $y <= $column_y1 && $layer in {M1 M2 M3 M4}} { lappend unpaired "$name on $layer over the column" }
}
result side_pairs [expr {![llength $unpaired]}] "east pins mirror west pins, and those beside the bank column pass over it above M4 [lrange $unpaired 0 3]"

# scan flops and chains
# A scan input that traces back through buffers to its own flop's QN holds that flop
# in shift, which is the state before stitching.
proc scan_source {net} {
  global source_of
  if {[info exists source_of($net)]} { return $source_of($net) }
  set source_of($net) [trace_source $net]
}

proc trace_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return $net }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return $driver }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

set scan_enable [scan_source [$block findNet $scan_enable_port]]
set plain 0
set loose 0
set holding 0
set next {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_swaps $master] && ![string match *first_stage* [$inst getName]]} { incr plain }
  if {![string match SDF* $master]} continue
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || [scan_source $enable] ne $scan_enable} { incr loose }
  set input [[$inst findITerm SI] getNet]
  if {$input eq "NULL"} continue
  set source [scan_source $input]
  if {$source eq [$inst findITerm QN]} {
    incr holding
  } else {
    dict lappend next $source $inst
  }
}
result scan_flops [expr {!$plain && !$loose}] "$plain flops without a scan twin, $loose scan enables off $scan_enable_port"
if {$holding && ![dict size $next]} {
  puts "NOTE chains: not stitched yet, $holding scan flops hold their own value in shift"
} else {
  set lengths {}
  set broken {}
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set source [scan_source [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set length 0
    while {[dict exists $next $source] && $length <= [llength $cells]} {
      set flop [lindex [dict get $next $source] 0]
      set source [$flop findITerm QN]
      incr length
    }
    set end [[$block findBTerm "scan_out\[$chain\]"] getNet]
    if {$end ne "NULL"} {
      set end [scan_source $end]
    }
    # the chain reaches its port through an AND with the scan enable
    if {[string match *dbITerm* $end] && [string match AND2* [[[$end getInst] getMaster] getName]]} {
      set gate [$end getInst]
      if {[scan_source [[$gate findITerm B] getNet]] eq $scan_enable} {
        set end [scan_source [[$gate findITerm A] getNet]]
      }
    }
    if {$end eq "NULL" || $end ne $source} { lappend broken $chain }
    lappend lengths $length
  }
  # chains 0 to 6 share the core clock's flops; the last holds the ring clock's
  set core_lengths [lrange $lengths 0 end-1]
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
  result chains [expr {!$holding && ![llength $broken] && $spread <= 1}] \
    "lengths $lengths, [llength $broken] chains not ending on their scan_out, $holding flops unstitched"
}

# supplies
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
result supply_pins [expr {![llength $unconnected]}] "[llength $unconnected] supply pins off VDD or VSS [lrange $unconnected 0 2]"
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set pin_layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend pin_layers [[$box getTechLayer] getName] }
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  set grid_check [expr {$legal ? {check_power_grid -net} : {check_power_grid -floorplanning -net}}]
  set grid_ok [expr {$net ne "NULL" && ![catch {{*}$grid_check $supply} message]}]
  result grid/$supply [expr {$grid_ok && $pin_layers eq $supply_pin_layer}] "block pins on $pin_layers, check_power_grid [expr {$grid_ok ? "clean" : "failed"}]"
}

# routing layers
set top [[$tech findLayer M7] getRoutingLevel]
lassign [split $signal_layers -] lowest highest
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $top} { lappend high "[$net getName] on [$layer getName]" }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top} { lappend high "[$bterm getName] pin" }
    }
  }
}
set range_ok [expr {[[$tech findLayer $lowest] getRoutingLevel] >= 1 && [[$tech findLayer $highest] getRoutingLevel] <= $top}]
result layers [expr {$range_ok && ![llength $high]}] "signals on $signal_layers, supply pins on $supply_pin_layer, [llength $high] shapes above M7"

# legal placement once the cells are legalized
if {$legal} {
  set illegal [catch {check_placement -verbose} message]
  result legal [expr {!$illegal}] "check_placement [expr {$illegal ? $message : "clean"}]"
}

if {$failures} {
  puts "check_floorplan: $failures failed on $database"
  exit 1
}
puts "check_floorplan: all passed on $database"
