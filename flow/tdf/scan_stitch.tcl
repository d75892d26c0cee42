set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set synchronizer_first_stage *first_stage*
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk ring_clk}

# clock of each scan flop
# The trace runs back through clock gates and single-input cells (buffers and
# inverters) to a port, and gives up on anything else.
proc clock_port {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set port ""
  set bterms [$net getBTerms]
  if {[llength $bterms] == 1 && [[lindex $bterms 0] getIoType] eq "INPUT"} {
    set port [[lindex $bterms 0] getName]
  } else {
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $drivers] == 1 && ![llength $bterms]} {
      set inst [[lindex $drivers 0] getInst]
      set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set inputs [list [$inst findITerm CLK]]
      }
      if {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
        set port [clock_port [[lindex $inputs 0] getNet]]
      }
    }
  }
  set clock_of_net($net) $port
}

set flops {}
foreach clock [lsort -unique $chain_clocks] {
  dict set flops $clock {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[dict exists $scan_swaps $master] && ![string match $synchronizer_first_stage $name]} {
    error "scan stitch: $name ($master) has no scan twin"
  }
  if {![string match SDF* $master]} continue
  if {[string match $synchronizer_first_stage $name]} {
    error "scan stitch: synchronizer first stage $name is a scan flop"
  }
  if {![string match SDFH* $master]} {
    error "scan stitch: $name ($master) is not a rising-edge scan flop"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [expr {$clock_net eq "NULL" ? "" : [clock_port $clock_net]}]
  if {![dict exists $flops $clock]} {
    error "scan stitch: clock of $name traces to '$clock', not to one of [dict keys $flops]"
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}] $inst]
}

# order
# A chain climbs the west half of its flops and comes back down the east half, so
# that it starts and ends near the scan ports on the south edge. Each half is
# walked in bands of rows, alternately west and east.
set band_height 1.08
proc band_walk {flops northward} {
  global band_height
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {int(floor([lindex $flop 1] / $band_height))}] $flop
  }
  set order {}
  set eastward 1
  foreach band [lsort -integer [expr {$northward ? "-increasing" : "-decreasing"}] [dict keys $bands]] {
    set direction [expr {$eastward ? "-increasing" : "-decreasing"}]
    foreach flop [lsort -real $direction -index 0 [dict get $bands $band]] {
      lappend order [lindex $flop 2]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc loop_order {flops} {
  set flops [lsort -real -index 0 $flops]
  set middle [expr {([llength $flops] + 1) / 2}]
  concat [band_walk [lrange $flops 0 [expr {$middle - 1}]] 1] [band_walk [lrange $flops $middle end] 0]
}

# core flops in vertical strips of equal count, west to east
set core_chains [llength [lsearch -all $chain_clocks core_clk]]
set core_flops [lsort -real -index 0 [dict get $flops core_clk]]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {($chain + 1) * [llength $core_flops] / $core_chains}]
  lappend chains [loop_order [lrange $core_flops $start [expr {$end - 1}]]]
  set start $end
}
lappend chains [loop_order [dict get $flops ring_clk]]

# links
proc new_net {name} {
  global block
  set unique $name
  for {set suffix 1} {[$block findNet $unique] ne "NULL"} {incr suffix} {
    set unique "${name}_$suffix"
  }
  odb::dbNet_create $block $unique
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The scan output is tied low until now, possibly through pass buffers. The
# input of the buffer nearest the tie cell is moved to the chain, so that any
# buffer stays in the path, and a tie cell left without loads is removed.
proc untie_output {port} {
  global tie_cells
  set bterm [[ord::get_db_block] findBTerm $port]
  set sink $bterm
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "scan stitch: $port is driven by nothing"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $tie_cells $master]} break
    if {![string match BUF* $master] || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      error "scan stitch: $port is driven by [$inst getName] ($master), not by a tie cell"
    }
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
  if {$net eq "NULL"} {
    return $sink
  }
  $sink disconnect
  if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy [[driver_of $net] getInst]
    odb::dbNet_destroy $net
  }
  return $sink
}

set scan_enable [$block findNet $scan_enable_port]
set scan_out_gate AND2x2_ASAP7_75t_L

# point of the core nearest a port's pin
proc core_point_at {port} {
  global block
  set pin [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[[lindex [$block getRows] 0] getSite] getHeight])}]
  list $x $y
}

# scan enable at its port
# The port drives one buffer, which feeds the scan output gates and the root of the
# tree below. On one net with the flops, the output gates became leaves of the whole
# tree, 2.2 ns from the port at SS (run-6), and that spread went into the arcs from
# scan_en to the scan outputs.
set scan_enable_master BUFx4_ASAP7_75t_L
set scan_enable_tree_master BUFx12_ASAP7_75t_L
set scan_enable_sinks {}
foreach iterm [$scan_enable getITerms] {
  set box [[$iterm getInst] getBBox]
  lappend scan_enable_sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  $iterm disconnect
}

proc new_buffer {master name location} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "scan stitch: cannot create $name"
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

set scan_enable_port_buffer [new_buffer $scan_enable_master scan_enable_buffer [core_point_at $scan_enable_port]]
[$scan_enable_port_buffer findITerm A] connect $scan_enable
set scan_enable_buffered [new_net scan_enable_buffered]
[$scan_enable_port_buffer findITerm Y] connect $scan_enable_buffered
set scan_enable_root [new_buffer $scan_enable_tree_master scan_enable_root [core_point_at $scan_enable_port]]
[$scan_enable_root findITerm A] connect $scan_enable_buffered

# scan enable tree
# Left to repair_design, the enable became a string of 35 buffers, each driving the
# next and 60 to 90 pins, and reached its last pins 3.2 ns after the port at SS
# (run-7), against 3 ns of the shift period. Here the pins are split at the median
# of the longer side into groups of at most scan_enable_fanout, each driven by a
# buffer at its centre, and those buffers are grouped the same way, level by level,
# up to the root.
set scan_enable_fanout 24
proc split_groups {items count} {
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set first [expr {$count / 2}]
  set cut [expr {[llength $items] * $first / $count}]
  concat [split_groups [lrange $items 0 [expr {$cut - 1}]] $first] \
    [split_groups [lrange $items $cut end] [expr {$count - $first}]]
}

set level 0
while {[llength $scan_enable_sinks] > $scan_enable_fanout} {
  set master [expr {$level ? $scan_enable_tree_master : $scan_enable_master}]
  set count [expr {([llength $scan_enable_sinks] + $scan_enable_fanout - 1) / $scan_enable_fanout}]
  set buffers {}
  set index 0
  foreach group [split_groups $scan_enable_sinks $count] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
    set buffer [new_buffer $master scan_enable_tree_${level}_$index [list $x $y]]
    set net [new_net scan_enable_${level}_$index]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      [lindex $item 2] connect $net
    }
    lappend buffers [list $x $y [$buffer findITerm A]]
    incr index
  }
  puts "scan enable tree level $level: $index $master for [llength $scan_enable_sinks] pins"
  set scan_enable_sinks $buffers
  incr level
}
set scan_enable_cells [new_net scan_enable_cells]
[$scan_enable_root findITerm Y] connect $scan_enable_cells
foreach item $scan_enable_sinks {
  [lindex $item 2] connect $scan_enable_cells
}

if {![info exists scan_chain_file]} {
  set scan_chain_file $build_dir/scan_chains.txt
}
file mkdir [file dirname $scan_chain_file]
set out [open $scan_chain_file w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  set clock [lindex $chain_clocks $chain]
  if {![llength $order]} {
    error "scan stitch: chain $chain ($clock) is empty"
  }

  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL"} {
    error "scan stitch: no port scan_in\[$chain\]"
  }
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [new_net "scan_in\[$chain\]"]
    $input connect $previous
  }

  set index 0
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $flop QN]
    puts $out "$chain $index [$flop getName]"
    incr index
  }

  # The chain leaves through an AND with the scan enable, so that scan_out stays
  # low in functional mode and in reset, as the port states in reset require. The
  # gate sits at the port, beside the other output gates.
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] "scan_out_gate_$chain"]
  if {$gate eq "NULL"} {
    error "scan stitch: cannot create scan_out_gate_$chain"
  }
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable_buffered
  $gate setLocation {*}[core_point_at "scan_out\[$chain\]"]
  $gate setPlacementStatus PLACED
  set gated [new_net "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated
  [untie_output "scan_out\[$chain\]"] connect $gated
  puts "scan chain $chain: $index flops on $clock"
}
close $out

# no scan flop left holding, no first stage on a scan input
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    error "scan stitch: $name is in no chain"
  }
  if {![string match $synchronizer_first_stage $name]} continue
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      error "scan stitch: $name drives the scan input of [[$iterm getInst] getName]"
    }
  }
}
