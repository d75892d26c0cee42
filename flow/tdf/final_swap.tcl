source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/tdf/setup.tcl
source flow/tdf/backend.tcl
set_thread_count $route_threads

# last fixes on the routed ECO
# Routing every net again in the ECO leaves a few misses that its repair could not
# see (run-6: setup -6.7 ps on two endpoints, one slew of 0.327 ns against 0.32 ns,
# and a clock slew of 74.4 ps at TT on a register-tree leaf whose 16 flops lay 100
# um apart). This stage swaps cells on the worst setup paths to SLVT, moves far
# flops to a nearer leaf, repairs slew, and routes the block again. Run-7 also moved
# late flops to earlier leaves, and the leaf that took most of them came out later
# once loaded and routed, so late flops are left to the clock stage's root delay.
set swap_margin 5
set swap_rounds 6
set swap_paths 200
set far_sink_um 40.0

set in_dir $build_dir/eco
read_db $in_dir/final.odb
read_corner_views $eco_corners $read_flavours $macro_masters
read_built_constraints constraints/tdf_func.sdc $test_controls
source $kit_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use
unset_dont_use *_ASAP7_75t_SL
foreach corner $eco_corners {
  read_spef -corner $corner $in_dir/final.spef
}

set db [ord::get_db]
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set snapshot [layout_snapshot $block]

# threshold swaps
# An L or R cell on a path below the margin is swapped for its SLVT twin, which has
# the same layout but for the implant, so no wire changes.
set swapped {}
for {set round 0} {$round < $swap_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count $swap_paths -endpoint_path_count 4 -slack_max $swap_margin]
  if {![llength $paths]} break
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_cells -quiet -of_objects $pin] eq ""} continue
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base flavour]} continue
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if {$twin eq "NULL" || [string match DFF* $base] || [string match SDF* $base] || [string match ICG* $base]} continue
      $inst swapMaster $twin
      dict set swapped [$inst getName] [list $master [$twin getName]]
      incr count
    }
  }
  set worst [sta::format_time [sta::worst_slack_cmd max] 1]
  puts "swap round $round: [llength $paths] paths below $swap_margin ps, $count cells swapped, wns $worst ps"
  if {!$count} break
}
set out [open $report_dir/final_swaps.txt w]
puts $out "[dict size $swapped] cells swapped to SLVT on paths below $swap_margin ps"
dict for {name masters} $swapped {
  puts $out "$name [join $masters { -> }]"
}
close $out

global_route -start_incremental
remove_fillers

# far flops of a register-tree leaf
# A flop more than far_sink_um from its leaf buffer moves to the nearest other
# register-tree leaf, which brings its clock arrival near its neighbours'.
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_core_clk_regs$} [$inst getName]]} {
    lappend leaves $inst
  }
}
set moved 0
foreach leaf $leaves {
  lassign [$leaf getLocation] leaf_x leaf_y
  set net [[$leaf findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [$iterm getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    if {abs($x - $leaf_x) + abs($y - $leaf_y) <= $far_sink_um * $unit} continue
    set nearest ""
    foreach other $leaves {
      if {$other eq $leaf} continue
      lassign [$other getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $other
        set best $distance
      }
    }
    set target [[$nearest findITerm Y] getNet]
    puts [format "clock sink %s/%s from %s to %s (%.1f um away)" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [$net getName] [$target getName] [expr {$best / double($unit)}]]
    $iterm disconnect
    $iterm connect $target
    incr moved
  }
}
puts "clock sinks moved: $moved"

# buffers left without loads
# A leaf that gives up every flop, and the repair buffers in front of it, drive
# nothing afterwards (run-7 kept four such buffers), so they are removed, from the
# leaves back towards the root.
proc unloaded_buffers {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
      lappend found $inst
    }
  }
  return $found
}
set removed 0
for {set found [unloaded_buffers $block]} {[llength $found]} {set found [unloaded_buffers $block]} {
  foreach inst $found {
    set net [[$inst findITerm Y] getNet]
    puts "unloaded buffer [$inst getName] removed"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "unloaded buffers removed: $removed"

# slew on the routed nets
# Only the new and resized cells move, and each new cell keeps a site free on
# either side, because a repair buffer placed against an untouched chain flop took
# the access of its SI pin and stopped the detailed router (DRT-1231, run-7).
repair_design -slew_margin $eco_slew_margin

# setup and hold that swaps cannot mend
# Run-12's first pass of this stage left writeback_tready to the packer's committed
# count 26 ps short, on cells that were SLVT already, and the last routing left a
# scan input 4.4 ps short of hold behind a launching flop that was RVT already.
# Sizing and buffers mend both, at the ECO's margins, before the block is routed again.
# The hold buffers are freed for the hold repair alone, since the slew repair had
# taken HB1xp67 as a wire repeater, which then drove 438 ps of slew at SS.
repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin -max_utilization 80
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization 80
set_dont_use $hold_buffers
set cells [lindex $snapshot 1]
set locked {}
set new_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    lappend new_cells $name
  } elseif {[dict get $cells $name] eq [cell_layout $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $new_cells]} {
  set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Routing only the changed nets again stopped twice in the second pass on the SI
# pin of an untouched chain flop, which had lost its access point (DRT-1231, run-7),
# so every signal wire is removed and routed again on the kept guides, as in the ECO.
puts "final: [unroute_changed_nets $block $snapshot] nets changed"
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "final: $unrouted nets unrouted for detailed routing"

global_route -end_incremental
global_connect

route_and_finish $build_dir/swap $report_dir $eco_corners $route_iterations final
