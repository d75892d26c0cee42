if {![info exists ::env(REPORT_DIR)]} {
  puts "usage: REPORT_DIR=DIR \[MODES=\"func shift\"\] \[CORNERS=\"SS FF\"\] \[PAIR_DIR=DIR\] \[BLOCK_DIR=DIR\] sta -no_init -exit scripts/flat_timing_pair.tcl"
  exit 2
}
set script [file normalize [info script]]
set report_dir [file normalize $::env(REPORT_DIR)]
cd [file dirname [file dirname $script]]
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set pair_dir [file normalize [setting PAIR_DIR build/tdf_pair]]
set block_dir [file normalize [setting BLOCK_DIR build/tdf]]
set modes [setting MODES {func shift}]
set corners [setting CORNERS {SS FF}]
set session_limit 1800
set path_count 10
file mkdir $report_dir

# one sta session for each mode and corner, one after the other
if {![info exists ::env(MODE)]} {
  set start [clock seconds]
  set failures 0
  set summary {}
  foreach mode $modes {
    foreach corner $corners {
      set section $report_dir/flat_timing_pair_${mode}_$corner.txt
      set log $report_dir/flat_timing_pair_${mode}_$corner.log
      file delete $section
      set began [clock seconds]
      set crashed [catch {
        exec env MODE=$mode CORNER=$corner PAIR_DIR=$pair_dir BLOCK_DIR=$block_dir REPORT_DIR=$report_dir \
          timeout $session_limit sta -no_init -exit $script >& $log
      } message]
      set lines [expr {[file exists $section] ? [split [string trimright [exec cat $section] "\n"] "\n"] : {}}]
      if {[lindex $lines end] ne "DONE $mode $corner"} {
        lappend lines "FAIL $mode $corner session: ended without its report ([string range $message 0 200]), see $log"
      } elseif {$crashed && ![llength [lsearch -all -regexp $lines {^FAIL }]]} {
        lappend lines "FAIL $mode $corner session: $message"
      }
      foreach line $lines {
        if {[regexp {^FAIL } $line]} { incr failures }
        if {[regexp {^SUMMARY (.*)$} $line -> figures]} { lappend summary [concat $figures [expr {[clock seconds] - $began}]] }
      }
      set text($mode,$corner) [lsearch -all -inline -not -regexp $lines {^(SUMMARY|DONE) }]
    }
  }

  set report [open $report_dir/flat_timing_pair.txt w]
  puts $report "flat timing of tdf_pair"
  puts $report "netlists $pair_dir/final.v with the module tdf of $block_dir/final.v at u_west and u_east"
  puts $report "parasitics $pair_dir/final.spef, then $block_dir/final.spef at each instance"
  puts $report "constraints constraints/tdf_pair_MODE.sdc with the block's clock-to-clock exceptions and bank derates"
  puts $report "crossing paths run from u_west mv_out_* and ring_out_* to u_east mv_in_* and ring_in_*"
  puts $report ""
  puts $report [format "%-6s %-6s %10s %11s %6s %10s %11s %6s %10s %10s %6s" mode corner setup_ps setup_tns_ps viol \
    hold_ps hold_tns_ps viol cross_setup cross_hold time_s]
  foreach figures $summary {
    puts $report [format "%-6s %-6s %10s %11s %6s %10s %11s %6s %10s %10s %6s" {*}$figures]
  }
  foreach mode $modes {
    foreach corner $corners {
      puts $report ""
      puts $report [join $text($mode,$corner) "\n"]
    }
  }
  set verdict [expr {$failures ? "$failures failed" : "all passed"}]
  puts $report ""
  puts $report "flat_timing_pair: $verdict ([expr {[clock seconds] - $start}] s)"
  close $report
  puts [exec cat $report_dir/flat_timing_pair.txt]
  exit [expr {$failures ? 1 : 0}]
}

set mode $::env(MODE)
set corner $::env(CORNER)
set section [open $report_dir/flat_timing_pair_${mode}_$corner.txt w]

source scripts/session.tcl

proc ps {seconds} {
  sta::format_time $seconds 1
}

proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} { error $message }
  return $text
}

source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/tdf_pair/setup.tcl
sta::set_thread_count 4

set pair_sdc constraints/tdf_pair_$mode.sdc
set block_sdc constraints/tdf_$mode.sdc
foreach file [list $pair_dir/final.v $pair_dir/final.spef $block_dir/final.v $block_dir/final.spef $pair_sdc $block_sdc] {
  if {![file exists $file]} { stop "missing $file" }
}

# netlists
suppress_msg 1212
foreach file [kit_liberty $corner $read_flavours] {
  read_liberty $file
}
foreach master $macro_masters {
  read_liberty $kit_lib_dir/$master.lib
}
if {[catch {
  read_verilog $block_dir/final.v
  read_verilog $pair_dir/final.v
  link_design $design
} message]} { stop "link: $message" }
set instances {u_west u_east}
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || [get_property $cell ref_name] ne $block_master || ![get_property $cell is_hierarchical]} {
    stop "$instance is not a linked instance of the module $block_master"
  }
}
set leaf_count [llength [get_cells -hierarchical -quiet *]]

# parasitics
# The pair's SPEF must come first: read after the blocks' files, its nets at the
# instance pins replace the blocks' part of those nets instead of joining them.
if {[catch {
  read_spef $pair_dir/final.spef
  foreach instance $instances {
    read_spef -path $instance $block_dir/final.spef
  }
} message]} { stop "read_spef: $message" }

# constraints
# The pair's constraints cannot name what lies inside the blocks, so the block's
# clock-to-clock exceptions and library cell derates of the same mode are added.
set ::clock_tree_built 1
if {[catch {read_constraints $pair_sdc} message]} { stop $message }
set added {}
foreach text [split [exec cat $block_sdc] "\n"] {
  if {[regexp {get_ports} $text]} continue
  if {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path) .*get_clocks} $text]
      || [regexp {^set_timing_derate .*get_lib_cells} $text]} {
    if {[catch {eval $text} message]} { stop "$block_sdc: $text: $message" }
    lappend added $text
  }
}
set_propagated_clock [all_clocks]

# scan_en free in shift mode
# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1,
# which left every gated register of run-6 untimed in this mode (24,242 scan inputs
# without a constraint). Left free, the enable times the scan and the functional
# inputs of every register at the shift clock, a superset of the shift paths.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  line "  scan_en left free: OpenSTA passes no clock through a gate held open by it"
}

line "mode $mode, corner $corner, $leaf_count leaf cells"
foreach name [array names ::clock_arrival::chosen] {
  line "  port delays of [lindex [split $name ,] 0] count from [lindex [split $name ,] 1]"
}
foreach text $added {
  line "  from $block_sdc: $text"
}

# registers without a clock and endpoints without a constraint
proc findings {flags} {
  set objects {}
  foreach finding [sta::check_timing_cmd {*}$flags] {
    lappend objects {*}[lrange $finding 1 end]
  }
  return $objects
}
set unclocked [findings {0 0 0 1 0 0 0}]
set unconstrained [findings {0 0 0 0 1 0 0}]
set pin_kinds {}
foreach name $unconstrained {
  dict incr pin_kinds [regsub {^.*/} $name ""]
}
set pin_kinds [lsort -stride 2 -index 1 -integer -decreasing $pin_kinds]
line "  constraints: [llength $unclocked] register clock pins without a clock, [llength $unconstrained] endpoints without a constraint"
if {[dict size $pin_kinds]} {
  line "    unconstrained by pin: [join [lmap {pin count} [lrange $pin_kinds 0 9] { list $count $pin }] ", "]"
}
if {[llength $unclocked]} {
  line "FAIL $mode $corner clocks: [llength $unclocked] register clock pins without a clock, first [lindex $unclocked 0]"
}

# annotation
set annotation [captured {report_parasitic_annotation}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "unparsed parasitic annotation report: [string range $annotation 0 200]"
}
line "  parasitics: $unannotated drivers without, $partial drivers partly without"
# The chain and ring nets join the instances by abutment, so the pair's SPEF has no
# wire for them and their drivers read as partly unannotated. A driver counts as
# abutted when every unannotated load lies in the other instance, and there must be
# exactly one for each east chain and ring input.
if {$partial} {
  set listed [captured {report_parasitic_annotation -report_unannotated}]
  set drivers {}
  set part ""
  set driver ""
  set driver_indent ""
  foreach text [split $listed "\n"] {
    if {[regexp {partially unannotated drivers} $text]} { set part partial; continue }
    if {[regexp {unannotated drivers} $text]} { set part full; continue }
    if {$part ne "partial" || ![regexp {^( +)(\S+)$} $text -> indent pin]} continue
    if {$driver_indent eq ""} { set driver_indent [string length $indent] }
    if {[string length $indent] == $driver_indent} {
      set driver $pin
      dict set drivers $driver {}
    } elseif {[dict exists $drivers $driver]} {
      dict lappend drivers $driver $pin
    }
  }
  set abutted 0
  set others {}
  dict for {driver loads} $drivers {
    set side [lindex [split $driver /] 0]
    set far [expr {$side eq "u_west" ? "u_east" : "u_west"}]
    set joined [expr {$side in $instances && [llength $loads] > 0}]
    foreach load $loads {
      if {[lindex [split $load /] 0] ne $far} { set joined 0 }
    }
    if {$joined} { incr abutted } else { lappend others $driver }
  }
  set east_inputs [llength [get_pins -quiet {u_east/mv_in_* u_east/ring_in_*}]]
  line "  parasitics: $abutted drivers joined by abutment without a wire, $east_inputs east chain and ring inputs"
  if {[dict size $drivers] != $partial || [llength $others] || $abutted != $east_inputs} {
    line "FAIL $mode $corner parasitics: $partial drivers partly without parasitics, [llength $others] of them not across the abutment"
    foreach text [lrange [split [string trim $listed] "\n"] 0 20] {
      line "    $text"
    }
  }
}

# totals
set setup_worst [sta::worst_slack_cmd max]
set hold_worst [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
set setup_violations [sta::endpoint_violation_count max]
set hold_violations [sta::endpoint_violation_count min]
line [format "  setup: worst %s ps, total %s ps, %d violating endpoints" [ps $setup_worst] [ps $setup_tns] $setup_violations]
line [format "  hold:  worst %s ps, total %s ps, %d violating endpoints" [ps $hold_worst] [ps $hold_tns] $hold_violations]

proc path_rows {paths} {
  set rows {}
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    lappend rows [format "    %9s  %s -> %s" [ps [$path slack]] $start $end]
  }
  return $rows
}

foreach {side label} {max setup min hold} {
  line "  worst $label paths"
  set paths [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  foreach row [lrange [path_rows $paths] 0 [expr {$path_count - 1}]] {
    line $row
  }
}

# paths across the abutment
# OpenSTA finds no path for two -through lists whose pins lie on one net, so the
# crossing is taken at the east pins, which only the west pins drive.
set crossing_worst(max) {}
set crossing_worst(min) {}
foreach {group from to} {chain {u_west/mv_out_*} {u_east/mv_in_*} ring {u_west/ring_out_*} {u_east/ring_in_*}} {
  set from_pins [get_pins -quiet $from]
  set to_pins [get_pins -quiet $to]
  if {![llength $from_pins] || ![llength $to_pins]} {
    line "FAIL $mode $corner crossing $group: no pins $from or $to"
    continue
  }
  foreach {side label} {max setup min hold} {
    set paths [find_timing_paths -through $to_pins -path_delay $side \
      -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
    set paths [lmap path $paths { expr {[$path slack] < 1e10 ? $path : [continue]} }]
    if {![llength $paths]} {
      line "FAIL $mode $corner crossing $group $label: no timed path from $from to $to"
      continue
    }
    line "  crossing $group, worst $label paths"
    foreach row [path_rows $paths] {
      line $row
    }
    set slack [[lindex $paths 0] slack]
    if {$crossing_worst($side) eq "" || $slack < $crossing_worst($side)} { set crossing_worst($side) $slack }
    lappend crossing_detail($side) [list $slack $to_pins]
  }
}

foreach {side label} {max setup min hold} {
  if {![info exists crossing_detail($side)]} continue
  lassign [lindex [lsort -real -index 0 $crossing_detail($side)] 0] slack to_pins
  line "  worst crossing $label path in full"
  set text [captured {report_checks -through $to_pins -path_delay $side \
    -format full_clock_expanded -fields {slew cap} -digits 1}]
  foreach row [split [string trimright $text] "\n"] {
    line "    $row"
  }
}

# verdicts
proc judge {name slack count} {
  global mode corner
  if {$slack eq ""} return
  if {$slack > 1e-3} {
    line "FAIL $mode $corner $name: no timed path"
    return
  }
  set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
  line [format "%s %s %s %s: worst slack %s ps%s" $verdict $mode $corner $name [ps $slack] \
    [expr {$count eq "" ? "" : ", $count violating endpoints"}]]
}
judge setup $setup_worst $setup_violations
judge hold $hold_worst $hold_violations
judge "crossing setup" $crossing_worst(max) ""
judge "crossing hold" $crossing_worst(min) ""

proc cell {value} {
  expr {$value eq "" ? "-" : [ps $value]}
}
line [format "SUMMARY %s %s %s %s %d %s %s %d %s %s" $mode $corner [ps $setup_worst] [ps $setup_tns] $setup_violations \
  [ps $hold_worst] [ps $hold_tns] $hold_violations [cell $crossing_worst(max)] [cell $crossing_worst(min)]]
finish
