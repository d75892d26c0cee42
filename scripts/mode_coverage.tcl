if {![info exists ::env(DATABASE)] || ![info exists ::env(REPORT_DIR)]} {
  puts "usage: DATABASE=ODB SPEF=SPEF REPORT_DIR=DIR \[SHIFT_SDC=FILE\] openroad -no_init -exit scripts/mode_coverage.tcl"
  exit 2
}
set script [file normalize [info script]]
set database [file normalize $::env(DATABASE)]
set spef [file normalize $::env(SPEF)]
set output_dir [file normalize $::env(REPORT_DIR)]
cd [file dirname [file dirname $script]]
set sdc(func) [file normalize constraints/tdf_func.sdc]
set sdc(shift) [file normalize [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/tdf_shift.sdc"}]]
set modes {func shift}
set corners {SS FF}
set session_limit 1800
file mkdir $output_dir

# one session for each mode and corner, all at once, two threads each
if {![info exists ::env(MODE)]} {
  set start [clock seconds]
  set sessions {}
  foreach mode $modes {
    foreach corner $corners {
      set name ${mode}_$corner
      file delete $output_dir/mode_coverage_$name.txt $output_dir/mode_coverage_$name.registers
      lappend sessions $name [open "|env MODE=$mode CORNER=$corner SDC=$sdc($mode) DATABASE=$database SPEF=$spef \
        REPORT_DIR=$output_dir timeout $session_limit openroad -no_init -exit $script >& $output_dir/mode_coverage_$name.log" w]
    }
  }
  set failures {}
  set counts {}
  foreach {name channel} $sessions {
    set crashed [catch {close $channel} message]
    set section $output_dir/mode_coverage_$name.txt
    set lines [expr {[file exists $section] ? [split [string trimright [exec cat $section] "\n"] "\n"] : {}}]
    if {[lindex $lines end] ne "DONE" || $crashed} {
      lappend failures "FAIL $name session: ended without its report ([string range $message 0 200]), see $output_dir/mode_coverage_$name.log"
      continue
    }
    foreach line $lines {
      if {[regexp {^(\w+) (\d+)$} $line -> key value]} {
        dict set counts $name $key $value
      }
    }
    set reached($name) [split [string trim [exec cat $output_dir/mode_coverage_$name.registers]] "\n"]
  }

  set report [open $output_dir/mode_coverage.txt w]
  puts $report "database $database"
  puts $report "parasitics $spef"
  puts $report "func: $sdc(func)"
  puts $report "shift: $sdc(shift)"
  puts $report ""
  puts $report "A register has a clock when its clock pin has an arrival of the rising edge. An endpoint"
  puts $report "is a data pin of a register (D, SI, SE, a bank's inputs), and it is timed when it has a"
  puts $report "setup or a hold slack. A register is timed when one of its data pins is. Shift mode"
  puts $report "must give a clock to every register and time every register that func mode times."
  puts $report ""
  puts $report [format "%-6s %-6s %10s %10s %10s %12s %12s %14s" mode corner registers clocked timed endpoints setup_timed hold_timed]
  foreach mode $modes {
    foreach corner $corners {
      set name ${mode}_$corner
      if {![dict exists $counts $name]} continue
      set figures [dict get $counts $name]
      foreach key {registers clocked timed endpoints setup_timed hold_timed} {
        if {![dict exists $figures $key]} {
          lappend failures "FAIL $name: no figure $key in its report"
          set $key -
        } else {
          set $key [dict get $figures $key]
        }
      }
      puts $report [format "%-6s %-6s %10s %10s %10s %12s %12s %14s" $mode $corner $registers $clocked $timed $endpoints $setup_timed $hold_timed]
      if {[string is integer -strict $clocked] && $clocked != $registers} {
        lappend failures "FAIL $name clocked: [expr {$registers - $clocked}] of $registers registers without a clock"
      }
    }
  }
  foreach corner $corners {
    if {![info exists reached(func_$corner)] || ![info exists reached(shift_$corner)]} continue
    set shift_set {}
    foreach register $reached(shift_$corner) { dict set shift_set $register 1 }
    set missing [lmap register $reached(func_$corner) { expr {[dict exists $shift_set $register] ? [continue] : $register} }]
    if {[llength $missing]} {
      lappend failures "FAIL shift $corner reach: [llength $missing] registers timed in func are not timed in shift, first [lindex $missing 0]"
    } else {
      puts $report "PASS shift $corner reach: every one of the [llength $reached(func_$corner)] registers timed in func is timed in shift"
    }
  }
  foreach failure $failures { puts $report $failure }
  set verdict [expr {[llength $failures] ? "[llength $failures] failed" : "all passed"}]
  puts $report "mode coverage: $verdict ([expr {[clock seconds] - $start}] s)"
  close $report
  puts [exec cat $output_dir/mode_coverage.txt]
  exit [expr {[llength $failures] ? 1 : 0}]
}

# session of one mode and corner
source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/tdf/setup.tcl
sta::set_thread_count 2
set name $::env(MODE)_$::env(CORNER)
read_db $database
read_timing_views $::env(CORNER) $read_flavours $macro_masters
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc finite {value} {
  expr {$value ne "" && [string is double -strict $value] && abs($value) < 1e6}
}

set registers [all_registers -edge_triggered]
set clocked 0
foreach register $registers {
  foreach pin [get_pins -of_objects $register -filter "is_clock==1"] {
    if {[finite [get_property $pin arrival_max_rise]]} {
      incr clocked
      break
    }
  }
}

set endpoints 0
set setup_timed 0
set hold_timed 0
set timed {}
foreach pin [all_registers -edge_triggered -data_pins] {
  incr endpoints
  set setup [finite [get_property $pin slack_max]]
  set hold [finite [get_property $pin slack_min]]
  incr setup_timed $setup
  incr hold_timed $hold
  if {$setup || $hold} {
    dict set timed [get_full_name [get_cells -of_objects $pin]] 1
  }
}

set out [open $output_dir/mode_coverage_$name.registers w]
puts $out [join [lsort [dict keys $timed]] "\n"]
close $out
set out [open $output_dir/mode_coverage_$name.txt w]
puts $out "registers [llength $registers]"
puts $out "clocked $clocked"
puts $out "timed [dict size $timed]"
puts $out "endpoints $endpoints"
puts $out "setup_timed $setup_timed"
puts $out "hold_timed $hold_timed"
puts $out "DONE"
close $out
