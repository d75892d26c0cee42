source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/tdf/setup.tcl
source flow/tdf/backend.tcl
set_thread_count $route_threads

# hold on the routed last stage
# Routing the block again in the last stage moved hold by up to 15 ps, and run-7
# read -7.5 ps at FF on two scan inputs behind late register-tree leaves. Two hold
# buffers there made the router stop on a pin of a neighbouring chain flop
# (DRT-1231) three times over, so the launching cells of each path below the margin
# take their RVT twin instead, which has the same layout and leaves every wire as it
# is. A cell whose output has less setup slack than the swap costs keeps its flavour,
# since run-8's swap of a buffer on the writeback_tready path took 6.5 ps of setup
# that flat timing of the pair then missed.
set hold_fix_margin 1.0
set hold_fix_rounds 4
set setup_guard 10.0

set in_dir $build_dir/swap
read_db $in_dir/final.odb
read_corner_views $eco_corners $read_flavours $macro_masters
read_built_constraints constraints/tdf_func.sdc $test_controls
foreach corner $eco_corners {
  read_spef -corner $corner $in_dir/final.spef
}

set db [ord::get_db]
set block [ord::get_db_block]

# early flops
# The routed tree ends a few ps faster than the ECO measured it on its placement
# (run-9: earliest flop 266.3 ps at SS against the window's 270), so each clock
# buffer or gate clone that drives a flop still below the window takes its LVT twin,
# and then its RVT twin, which have the same layout and leave every wire as it is.
# Most such flops hang directly on a gate clone.
lassign $insertion_window window_low window_high
set clock_swaps {}
foreach slower {L R} {
  set drivers {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    if {[dict get $corners SS] * 1e12 >= $window_low + $eco_window_guard} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|ICG)(.*)_ASAP7_75t_(SL|L|R)$} $master -> kind size flavour]} continue
      set order [lsearch {SL L R} $flavour]
      if {$order >= [lsearch {SL L R} $slower]} continue
      set twin [$db findMaster $kind${size}_ASAP7_75t_$slower]
      if {$twin ne "NULL"} {
        dict set drivers [$inst getName] [list $inst $master $twin]
      }
    }
  }
  dict for {name choice} $drivers {
    lassign $choice inst master twin
    $inst swapMaster $twin
    set first [expr {[dict exists $clock_swaps $name] ? [lindex [dict get $clock_swaps $name] 0] : $master}]
    dict set clock_swaps $name [list $first [$twin getName]]
  }
  lassign [insertion_figures core_clk SS] mean earliest latest
  puts [format "clock buffers to %s: %d, mean %.1f ps, %.1f to %.1f ps" $slower [dict size $drivers] $mean $earliest $latest]
}

# setup on the routed last stage
# Routing the block again in the last stage moved setup by up to 20 ps, and run-12
# read -10.4 ps at SS from u_cost_rx.block_column to s0_vector on a path that had
# met before it. No routing follows this stage, so each L or R cell on a path below
# the margin takes its SLVT twin, which has the same layout. A cell whose output
# has less hold slack than the guard keeps its flavour, and flops and clock cells
# are left as they are.
set setup_fix_margin 2.0
set setup_fix_rounds 4
set hold_guard 10.0

set setup_swaps {}
for {set round 0} {$round < $setup_fix_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 4 -slack_max $setup_fix_margin]
  if {![llength $paths]} break

  # the paths are read out before any other timing query, as in the hold rounds below
  set pins {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_cells -quiet -of_objects $pin] eq ""} continue
      if {[get_property $pin direction] ne "output"} continue
      lappend pins $pin
    }
  }
  set candidates {}
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base flavour]} continue
    if {[string match DFF* $base] || [string match SDF* $base] || [string match ICG* $base]} continue
    if {[get_property $pin slack_min] < $hold_guard} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} continue
    dict set candidates [$inst getName] [list $inst $master $twin]
  }

  set count 0
  dict for {name choice} $candidates {
    lassign $choice inst master twin
    $inst swapMaster $twin
    dict set setup_swaps $name [list $master [$twin getName]]
    incr count
  }
  puts "setup round $round: [llength $paths] paths below $setup_fix_margin ps, $count cells to SLVT, wns [sta::format_time [sta::worst_slack_cmd max] 1] ps"
  if {!$count} break
}

set swapped $clock_swaps
for {set round 0} {$round < $hold_fix_rounds} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_fix_margin]
  if {![llength $paths]} break

  # The paths are read out before any other timing query, and every cell is chosen
  # before the first swap, since a setup query or a swap retimes the design and
  # leaves the found paths dangling.
  set pins {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_cells -quiet -of_objects $pin] eq ""} continue
      if {[get_property $pin direction] ne "output"} continue
      lappend pins $pin
    }
  }
  set candidates {}
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [string match ICG* $master]} continue
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavour]} continue
    if {[get_property $pin slack_max] < $setup_guard} continue
    set twin [$db findMaster ${base}_ASAP7_75t_R]
    if {$twin eq "NULL"} continue
    dict set candidates [$inst getName] [list $inst $master $twin]
  }

  set count 0
  dict for {name choice} $candidates {
    lassign $choice inst master twin
    $inst swapMaster $twin
    dict set swapped $name [list $master [$twin getName]]
    incr count
  }
  puts "hold round $round: [llength $paths] paths below $hold_fix_margin ps, $count cells to RVT, worst hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
  if {!$count} break
}
set out [open $report_dir/final_hold_swaps.txt w]
puts $out "[dict size $clock_swaps] clock buffers of early flops swapped to a slower flavour, [dict size $setup_swaps] cells to SLVT on setup paths below $setup_fix_margin ps, [expr {[dict size $swapped] - [dict size $clock_swaps]}] cells to RVT on hold paths below $hold_fix_margin ps"
dict for {name masters} $swapped {
  puts $out "$name [join $masters { -> }]"
}
dict for {name masters} $setup_swaps {
  puts $out "$name [join $masters { -> }]"
}
close $out

# the wires are those of the last stage, so no routing runs here
write_final $build_dir $report_dir $eco_corners hold 0
