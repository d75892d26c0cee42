if {![info exists ::env(REPORT_DIR)]} {
  puts "usage: REPORT_DIR=DIR \[CORNERS=\"SS TT FF\"\] \[VIEW_DIR=DIR\] \[BLOCK_DIR=DIR\] sta -no_init -exit scripts/liberty_vs_flat.tcl"
  exit 2
}
set script [file normalize [info script]]
set report_dir [file normalize $::env(REPORT_DIR)]
cd [file dirname [file dirname $script]]
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set view_dir [file normalize [setting VIEW_DIR build/tdf/views]]
set block_dir [file normalize [setting BLOCK_DIR build/tdf]]
set corners [setting CORNERS {SS TT FF}]
set limit 10.0
set session_limit 3600
file mkdir $report_dir

# one sta session for each corner, all at once, sharing four threads
if {![info exists ::env(CORNER)]} {
  set start [clock seconds]
  set failures 0
  set summary {}
  set threads [expr {max(1, 4 / [llength $corners])}]
  set sessions {}
  foreach corner $corners {
    set log $report_dir/liberty_vs_flat_$corner.log
    file delete $report_dir/liberty_vs_flat_$corner.txt
    lappend sessions $corner [open "|env CORNER=$corner THREADS=$threads VIEW_DIR=$view_dir BLOCK_DIR=$block_dir REPORT_DIR=$report_dir \
      timeout $session_limit sta -no_init -exit $script >& $log" w]
  }
  foreach {corner channel} $sessions {
    set crashed [catch {close $channel} message]
    set section $report_dir/liberty_vs_flat_$corner.txt
    set log $report_dir/liberty_vs_flat_$corner.log
    set lines [expr {[file exists $section] ? [split [string trimright [exec cat $section] "\n"] "\n"] : {}}]
    if {[lindex $lines end] ne "DONE $corner"} {
      lappend lines "FAIL $corner session: ended without its report ([string range $message 0 200]), see $log"
    } elseif {$crashed && ![llength [lsearch -all -regexp $lines {^FAIL }]]} {
      lappend lines "FAIL $corner session: $message"
    }
    foreach line $lines {
      if {[regexp {^FAIL } $line]} { incr failures }
      if {[regexp {^SUMMARY (.*)$} $line -> figures]} { lappend summary $figures }
    }
    set text($corner) [lsearch -all -inline -not -regexp $lines {^(SUMMARY|DONE) }]
  }

  set report [open $report_dir/liberty_vs_flat.txt w]
  puts $report "Liberty views of tdf against flat timing of its layout"
  puts $report "views $view_dir/tdf_CORNER.lib and tdf_CORNER_early.lib, layout $block_dir/final.v and final.spef"
  puts $report "constraints $view_dir/tdf_func_views.sdc, which is constraints/tdf_func.sdc with scan_en left free and without"
  puts $report "the driving cell on the clock ports,"
  puts $report "with the output loads of constraints/tdf_func.sdc"
  puts $report ""
  puts $report "Each arc is measured in the flat layout as write_timing_model defines it, which leaves out"
  puts $report "the derates. A setup constraint is the largest, over the registers that the input reaches, of"
  puts $report "the data delay plus the setup time less the capture clock delay, and a hold constraint the"
  puts $report "largest of the clock delay plus the hold time less the data delay. The data starts at 0 ps"
  puts $report "behind the BUFx4_ASAP7_75t_R driving cell of the constraints. A clock-to-output arc is the"
  puts $report "arrival at the output after the clock edge. Its table is read at the output's load in the"
  puts $report "constraints (column load), interpolated on the view's load axis. Each corner has a late"
  puts $report "view, judged on setup, clock-to-output, combinational and the latest clock sink, and an"
  puts $report "early view, judged on hold, the early clock-to-output and combinational arrivals (rows"
  puts $report "_early) and the earliest clock sink, as a level above reads them with -max and -min."
  puts $report ""
  puts $report "The columns liberty, flat and diff are judged: an arc fails when they differ by more than"
  puts $report "[format %.0f $limit] ps, or when only one side has it. The columns pair, flat_ocv and ocv_diff are not"
  puts $report "judged. They show the view as the pair times it (each delay arc scaled by the cell derate of"
  puts $report "constraints/tdf_pair_func.sdc, constraints as written) against flat timing with the derates"
  puts $report "of the block's constraints, which the pair's timing through the view leaves out."
  puts $report ""
  puts $report [format "%-6s %6s %8s %10s %14s %12s %8s" corner arcs failed unmatched worst_diff_ps worst_ocv_ps time_s]
  foreach figures $summary {
    puts $report [format "%-6s %6s %8s %10s %14s %12s %8s" {*}$figures]
  }
  foreach corner $corners {
    puts $report ""
    puts $report [join $text($corner) "\n"]
  }
  set verdict [expr {$failures ? "$failures failed" : "all passed"}]
  puts $report ""
  puts $report "liberty_vs_flat: $verdict ([expr {[clock seconds] - $start}] s)"
  close $report
  puts [exec cat $report_dir/liberty_vs_flat.txt]
  exit [expr {$failures ? 1 : 0}]
}

set corner $::env(CORNER)
set section [open $report_dir/liberty_vs_flat_$corner.txt w]

proc line {text} {
  global section
  puts $section $text
  flush $section
}

proc finish {} {
  global section corner
  line "DONE $corner"
  close $section
  exit 0
}

proc stop {text} {
  global corner
  line "FAIL $corner session: $text"
  finish
}

set began [clock seconds]
proc progress {text} {
  global began
  puts "[expr {[clock seconds] - $began}] s: $text"
}

source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/tdf/setup.tcl
sta::set_thread_count $::env(THREADS)

set view $view_dir/tdf_$corner.lib
set early_view $view_dir/tdf_${corner}_early.lib
set view_sdc $view_dir/tdf_func_views.sdc
set block_sdc constraints/tdf_func.sdc
set pair_sdc constraints/tdf_pair_func.sdc
foreach file [list $view $early_view $view_sdc $block_sdc $pair_sdc $block_dir/final.v $block_dir/final.spef] {
  if {![file exists $file]} { stop "missing $file" }
}

# the views' constraints are the block's, with scan_en left free, the clock drivers
# taken off and the output loads kept or left out
set view_lines [lsearch -all -inline -not -regexp [split [exec cat $view_sdc] "\n"] {^set_load }]
set block_all [split [exec cat $block_sdc] "\n"]
set block_loads [lsearch -all -inline -regexp $block_all {^set_load }]
set block_lines [lsearch -all -inline -not -regexp $block_all {^set_load }]
set differing [lmap view_line $view_lines block_line $block_lines {
  expr {$view_line eq $block_line ? [continue] : [list $view_line $block_line]}
}]
if {[llength $differing] != 2 || ![regexp {^set_driving_cell .*\[all_inputs -no_clocks\]$} [lindex $differing 1 0]]
    || ![regexp {^set_driving_cell .*\[all_inputs\]$} [lindex $differing 1 1]]
    || ![regexp {^# scan_en is left free} [lindex $differing 0 0]]
    || [lindex $differing 0 1] ne {set_case_analysis 0 [get_ports scan_en]}} {
  stop "$view_sdc is not $block_sdc with scan_en left free and the driving cell taken off the clock ports"
}

# pair derates applied to the view's delay arcs
set pair_text [exec cat $pair_sdc]
foreach side {early late} {
  if {![regexp -line "^set_timing_derate -$side (\\S+) -cell_delay\$" $pair_text -> pair_derate($side)]} {
    stop "no global -$side cell derate in $pair_sdc"
  }
}

# arcs of the view
# write_timing_model writes one group or attribute a line, so the view is read
# line by line and any line of another form stops the check.
proc read_view {file} {
  set text [exec cat $file]
  regsub -all {/\*.*?\*/} $text "" text
  regsub -all {\\\n} $text "" text
  set stack {}
  set arcs {}
  set templates {}
  set units {}
  set number 0
  foreach raw [split $text "\n"] {
    incr number
    set entry [string trim $raw]
    if {$entry eq ""} continue
    if {[regexp {^(\w+)\s*\(\s*"?([^"()]*)"?\s*\)\s*\{$} $entry -> type name]} {
      lappend stack [list $type $name]
      switch -- $type {
        timing { set arc [dict create related "" type combinational tables {}] }
        lu_table_template { set template [dict create] }
        cell_rise - cell_fall - rise_constraint - fall_constraint - rise_transition - fall_transition {
          set table [dict create template $name index {} values {}]
        }
      }
      continue
    }
    if {$entry eq "\}"} {
      if {![llength $stack]} { error "$file line $number: unbalanced brace" }
      lassign [lindex $stack end] type name
      set stack [lrange $stack 0 end-1]
      switch -- $type {
        timing {
          set pin [lindex [lsearch -inline -index 0 -all $stack pin] end 1]
          dict set arc pin $pin
          lappend arcs $arc
        }
        lu_table_template { dict set templates $name $template }
        cell_rise - cell_fall - rise_constraint - fall_constraint {
          dict set arc tables $type $table
        }
      }
      continue
    }
    if {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $entry -> key value]} {
      set inside [lindex $stack end 0]
      if {$inside eq "timing" && $key eq "related_pin"} { dict set arc related $value }
      if {$inside eq "timing" && $key eq "timing_type"} { dict set arc type $value }
      if {$inside eq "timing" && $key eq "timing_sense"} { dict set arc sense $value }
      if {$inside eq "lu_table_template"} { dict set template $key $value }
      if {$inside eq "library" && $key eq "time_unit"} { dict set units time $value }
      continue
    }
    if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $entry -> key value]} {
      set inside [lindex $stack end 0]
      set numbers [split [string map {"\"" "" " " ""} $value] ,]
      if {$key in {index_1 values} && $inside in {cell_rise cell_fall rise_constraint fall_constraint rise_transition fall_transition}} {
        dict set table [expr {$key eq "values" ? "values" : "index"}] $numbers
      }
      if {$inside eq "lu_table_template" && $key eq "index_1"} { dict set template index_1 $numbers }
      if {$inside eq "library" && $key eq "capacitive_load_unit"} { dict set units capacitance $numbers }
      continue
    }
    error "$file line $number: unread line: $entry"
  }
  if {[llength $stack]} { error "$file: [llength $stack] groups left open" }
  return [list $arcs $templates $units]
}

foreach {side file} [list late $view early $early_view] {
  if {[catch {read_view $file} result]} { stop $result }
  lassign $result view_arcs($side) view_templates($side) units
  if {[dict get $units time] ne "1ps" || [dict get $units capacitance] ne {1 fF}} {
    stop "$file: units [dict get $units time] and [dict get $units capacitance], expected 1ps and 1 fF"
  }
}

# flat block
suppress_msg 1212
foreach file [kit_liberty $corner $read_flavours] {
  read_liberty $file
}
foreach master $macro_masters {
  read_liberty $kit_lib_dir/$master.lib
}
if {[catch {
  read_verilog $block_dir/final.v
  link_design $design
  read_spef $block_dir/final.spef
} message]} { stop "netlist or parasitics: $message" }

# The port delays are replaced below, as write_timing_model replaces them, and
# OpenSTA cannot replace a delay that has a reference pin, so the constraints are
# read as before the tree, without the references to the mean arrival.
set ::clock_tree_built 0
if {[catch {read_constraints $view_sdc} message]} { stop $message }
foreach text $block_loads {
  eval $text
}
# write_timing_model times the inputs with no load on their ports, and the block's
# loads are meant for its outputs, but the pattern results_* takes in the input
# results_tready as well, whose 10 fF slowed its driving cell by 27 ps (run-6)
set_load 0 [all_inputs]
set_propagated_clock [all_clocks]

set clock_port {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    dict set clock_port [get_name $clock] [get_full_name $source]
  }
}
set data_inputs [all_inputs -no_clocks]
set outputs [all_outputs]

proc ps {seconds} {
  expr {$seconds * 1e12}
}

proc edge_name {mark} {
  expr {$mark in {^ rise} ? "rise" : "fall"}
}

# {clock port, clock edge, pin edge} -> seconds, over every path of one side at a pin
proc arrivals {pin side {clock_network 0}} {
  global clock_port
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach pin_edge {rise fall} {
    set paths [$vertex path_iterator $pin_edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])} $tag -> clock mark]} continue
      if {![dict exists $clock_port $clock]} continue
      if {$clock_network != [regexp {\(clock (prop|ideal)\)} $tag]} continue
      set key [list [dict get $clock_port $clock] [edge_name $mark] $pin_edge]
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time [edge_name $mark]]}]
      if {[dict exists $found $key]} {
        set time [expr {$side eq "max" ? max($time, [dict get $found $key]) : min($time, [dict get $found $key])}]
      }
      dict set found $key $time
    }
    $paths finish
  }
  return $found
}

proc keep {key value side} {
  upvar 1 figures figures
  if {[dict exists $figures $key]} {
    set value [expr {$side eq "max" ? max($value, [dict get $figures $key]) : min($value, [dict get $figures $key])}]
  }
  dict set figures $key $value
}

# figures in ps, keyed {pin arc related related_edge pin_edge}
proc measure {} {
  global data_inputs outputs clock_port
  set figures {}

  # outputs and clock sinks, with no input delay anywhere
  progress "outputs"
  create_clock -name view_input -period [[lindex [all_clocks] 0] period]
  set_input_delay 0 -clock view_input $data_inputs
  unset_input_delay -clock view_input $data_inputs
  sta::worst_slack_cmd max
  foreach port $outputs {
    set name [get_full_name $port]
    foreach {side arc} {max clock_to_output min clock_to_output_early} {
      dict for {key time} [arrivals [sta::find_pin $name] $side] {
        lassign $key clock clock_edge pin_edge
        keep [list $name $arc $clock $clock_edge $pin_edge] [ps $time] $side
      }
    }
  }
  progress "clock sinks"
  dict for {clock port} $clock_port {
    foreach pin [all_registers -clock $clock -clock_pins] {
      foreach {side arc} {min min_clock_tree_path max max_clock_tree_path} {
        dict for {key time} [arrivals $pin $side 1] {
          lassign $key source clock_edge pin_edge
          if {$source ne $port} continue
          keep [list $port $arc $port $clock_edge $pin_edge] [ps $time] $side
        }
      }
    }
  }

  # inputs, each at 0 ps from a virtual clock that no exception names, as the
  # unclocked arrival of write_timing_model
  # Within one capture clock the worst slack is the largest constraint, so a few
  # ends of each clock are enough.
  set_input_delay 0 -clock view_input $data_inputs
  progress "inputs"
  foreach input $data_inputs {
    set name [get_full_name $input]
    foreach pin_edge {rise fall} {
      foreach end [find_timing_paths -${pin_edge}_from $input -path_delay min_max \
                     -group_path_count 10 -endpoint_path_count 1] {
        if {[$end is_output_delay]} continue
        set target [$end target_clk_edge]
        if {$target eq "NULL"} continue
        set clock [get_name [$target clock]]
        if {![dict exists $clock_port $clock]} continue
        set data [$end data_arrival_time]
        set latency [$end target_clk_delay]
        set margin [$end margin]
        if {[$end min_max] eq "max"} {
          set value [expr {$data - $latency + $margin}]
          set arc setup
        } else {
          set value [expr {$latency - $data + $margin}]
          set arc hold
        }
        keep [list $name $arc [dict get $clock_port $clock] [edge_name [$target transition]] $pin_edge] [ps $value] max
      }
    }
  }

  # paths from inputs straight to outputs
  if {[llength [find_timing_paths -from $data_inputs -to $outputs -path_delay max]]} {
    foreach input $data_inputs {
      set name [get_full_name $input]
      # each output edge on its own, since a search to both keeps only the worst
      foreach {side arc} {max combinational min combinational_early} {
        foreach pin_edge {rise fall} {
          foreach end [find_timing_paths -from $input -${pin_edge}_to $outputs -path_delay $side \
                         -group_path_count 1000 -endpoint_path_count 1 -unique_edges_to_endpoint] {
            set output [get_full_name [$end pin]]
            keep [list $output $arc $name - [edge_name [$end end_transition]]] [ps [$end data_arrival_time]] $side
          }
        }
      }
    }
  }
  progress "inputs done"
  unset_input_delay -clock view_input $data_inputs
  delete_clock [get_clocks view_input]
  return $figures
}

if {[catch {measure} derated]} { stop "flat timing: $derated" }
unset_timing_derate
if {[catch {measure} flat]} { stop "flat timing without derates: $flat" }

progress "measured"

# the view's figure of each arc, at the constraints' load for a load table
proc load_ff {name} {
  set port [get_ports $name]
  expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}
}

proc interpolate {axis values at} {
  set last [expr {[llength $axis] - 1}]
  if {$last == 0} { return [lindex $values 0] }
  set index 0
  while {$index < $last - 1 && $at > [lindex $axis [expr {$index + 1}]]} { incr index }
  set x0 [lindex $axis $index]
  set x1 [lindex $axis [expr {$index + 1}]]
  set y0 [lindex $values $index]
  set y1 [lindex $values [expr {$index + 1}]]
  expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}
}

set arc_names {
  setup_rising {setup rise} setup_falling {setup fall} hold_rising {hold rise} hold_falling {hold fall}
  rising_edge {clock_to_output rise} falling_edge {clock_to_output fall}
  min_clock_tree_path {min_clock_tree_path -} max_clock_tree_path {max_clock_tree_path -}
  combinational {combinational -}
}
# figures of one view, keyed {pin arc related related_edge pin_edge}
proc view_figures {arcs templates} {
  global arc_names
  upvar 1 unmatched unmatched
  set figures {}
  foreach arc $arcs {
    set pin [dict get $arc pin]
    set type [dict get $arc type]
    if {![dict exists $arc_names $type]} {
      lappend unmatched "$pin $type: no flat counterpart for this arc type"
      continue
    }
    lassign [dict get $arc_names $type] name related_edge
    set related [expr {$name in {min_clock_tree_path max_clock_tree_path} ? $pin : [dict get $arc related]}]
    dict for {table_kind table} [dict get $arc tables] {
      set pin_edge [expr {[string match *rise* $table_kind] ? "rise" : "fall"}]
      set edge $related_edge
      if {$name in {min_clock_tree_path max_clock_tree_path}} {
        set negative [expr {[dict exists $arc sense] && [dict get $arc sense] eq "negative_unate"}]
        set edge [expr {$negative ? ($pin_edge eq "rise" ? "fall" : "rise") : $pin_edge}]
      }
      set template [dict get $table template]
      if {$template eq "scalar"} {
        set value [lindex [dict get $table values] 0]
        set where ""
      } elseif {[dict exists $templates $template variable_1]
                && [dict get $templates $template variable_1] eq "total_output_net_capacitance"} {
        set load [load_ff $pin]
        set value [interpolate [dict get $table index] [dict get $table values] $load]
        set where [format "%.1f fF" $load]
      } else {
        lappend unmatched "$pin $type $table_kind: table $template is not indexed by the output load alone"
        continue
      }
      dict set figures [list $pin $name $related $edge $pin_edge] [list $value $where]
    }
  }
  return $figures
}

# The late view serves setup and late arrivals, the early view hold and early
# arrivals, as a level above reads them (read_liberty -max and -min).
set checks(late) {setup clock_to_output combinational max_clock_tree_path}
set checks(early) {hold clock_to_output combinational min_clock_tree_path}
set unmatched {}
foreach side {late early} {
  set view_figures($side) [view_figures $view_arcs($side) $view_templates($side)]
}

# rows: the view against flat timing without derates, then the view as the pair
# times it against flat timing with the derates
set delay_arcs {clock_to_output combinational min_clock_tree_path max_clock_tree_path}
set rows {}
set compared 0
foreach side {late early} {
  dict for {key entry} $view_figures($side) {
    lassign $key pin name related edge pin_edge
    if {$name ni $checks($side)} continue
    incr compared
    lassign $entry value where
    set check [expr {$side eq "early" && $name in {clock_to_output combinational} ? "${name}_early" : $name}]
    set derate 1.0
    if {$name in $delay_arcs} {
      set derate $pair_derate($side)
    }
    set flat_key [lreplace $key 1 1 $check]
    if {![dict exists $flat $flat_key] || ![dict exists $derated $flat_key]} {
      lappend unmatched "$pin $check $related $edge $pin_edge: in the $side view, not in flat timing"
      continue
    }
    set flat_value [dict get $flat $flat_key]
    set pair [expr {$value * $derate}]
    set derated_value [dict get $derated $flat_key]
    lappend rows [list $pin $check $related $edge $pin_edge $value $flat_value [expr {$flat_value - $value}] \
      $pair $derated_value [expr {$derated_value - $pair}] $where]
  }
}
dict for {key value} $flat {
  lassign $key pin check related edge pin_edge
  set side [expr {[string match *_early $check] || $check in {hold min_clock_tree_path} ? "early" : "late"}]
  set view_key [lreplace $key 1 1 [regsub {_early$} $check ""]]
  if {![dict exists $view_figures($side) $view_key]} {
    lappend unmatched "$pin $check $related $edge $pin_edge: in flat timing ([format %.1f $value] ps), not in the $side view"
  }
}

# report
set rows [lsort -real -decreasing -index 0 [lmap row $rows { list [expr {abs([lindex $row 7])}] $row }]]
set failed 0
set worst 0.0
set worst_derated 0.0
line "corner $corner, views $view and $early_view, $compared arcs"
line [format "  pair derates: %s early, %s late" $pair_derate(early) $pair_derate(late)]
line [format "  %-24s %-22s %-9s %-4s %-4s %9s %9s %8s %9s %9s %8s  %s" \
  pin arc related edge pin liberty flat diff pair flat_ocv ocv_diff load]
foreach entry $rows {
  lassign [lindex $entry 1] pin check related edge pin_edge value flat_value diff pair derated_value derated_diff where
  set flag [expr {abs($diff) > $limit ? "  over" : ""}]
  if {$flag ne ""} { incr failed }
  set worst [expr {max($worst, abs($diff))}]
  set worst_derated [expr {max($worst_derated, abs($derated_diff))}]
  line [format "  %-24s %-22s %-9s %-4s %-4s %9.1f %9.1f %8.1f %9.1f %9.1f %8.1f  %s%s" \
    $pin $check $related $edge $pin_edge $value $flat_value $diff $pair $derated_value $derated_diff $where $flag]
}
foreach text $unmatched {
  line "FAIL $corner unmatched: $text"
}
if {$failed} {
  lassign [lindex $rows 0 1] pin check related edge pin_edge value flat_value diff
  line [format "FAIL %s arcs: %d of %d differ by more than %.0f ps, the worst %s %s %s by %.1f ps" \
    $corner $failed [llength $rows] $limit $pin $check $pin_edge $diff]
} else {
  line [format "PASS %s arcs: %d compared, the worst differs by %.1f ps, limit %.0f ps" $corner [llength $rows] $worst $limit]
}
line [format "SUMMARY %s %d %d %d %.1f %.1f %d" $corner [llength $rows] $failed [llength $unmatched] $worst $worst_derated \
  [expr {[clock seconds] - $began}]]
finish
