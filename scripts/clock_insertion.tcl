if {![info exists ::env(DATABASE)] || ![info exists ::env(REPORT_DIR)]} {
  puts "usage: DATABASE=ODB \[SPEF_DIR=DIR\] REPORT_DIR=DIR openroad -exit scripts/clock_insertion.tcl"
  exit 2
}
set script [file normalize [info script]]
set database [file normalize $::env(DATABASE)]
set report_dir [file normalize $::env(REPORT_DIR)]
set spef_dir [expr {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne "" ? [file normalize $::env(SPEF_DIR)] : ""}]
cd [file dirname [file dirname $script]]
file mkdir $report_dir

set corners {SS TT FF}
set window {270 350}
set skew_limit 80
set port_band 30

# one session for each corner
# Each corner runs in its own openroad, started from this script with CORNER set,
# so that every session reads the Liberty of exactly one corner.
if {![info exists ::env(CORNER)]} {
  set report [open $report_dir/clock_insertion.txt w]
  set start [clock seconds]
  set ::env(DATABASE) $database
  set ::env(REPORT_DIR) $report_dir
  set ::env(SPEF_DIR) $spef_dir
  set sessions {}
  foreach corner $corners {
    set ::env(CORNER) $corner
    file delete $report_dir/clock_insertion_$corner.txt
    lappend sessions $corner [open "|openroad -no_init -exit $script >& $report_dir/clock_insertion_$corner.log" w]
  }
  unset ::env(CORNER)
  set failures 0
  set summary {}
  foreach {corner channel} $sessions {
    set crashed [catch {close $channel} message]
    set section $report_dir/clock_insertion_$corner.txt
    set lines [expr {[file exists $section] ? [split [string trimright [exec cat $section] "\n"] "\n"] : {}}]
    if {[lindex $lines end] ne "DONE $corner"} {
      lappend lines "FAIL $corner session: ended without its report, see $report_dir/clock_insertion_$corner.log"
      incr failures
    } elseif {$crashed && ![llength [lsearch -all -regexp $lines {^FAIL }]]} {
      lappend lines "FAIL $corner session: $message"
      incr failures
    }
    foreach line $lines {
      if {[regexp {^FAIL } $line]} { incr failures }
      if {[regexp {^SUMMARY (.*)$} $line -> figures]} { lappend summary $figures }
    }
    set text($corner) [lsearch -all -inline -not -regexp $lines {^(SUMMARY|DONE) }]
  }

  puts $report "database $database"
  puts $report "parasitics [expr {$spef_dir eq "" ? "estimated from placement" : "from $spef_dir"}]"
  puts $report "latency midway between the early and late arrival of the active edge, with the derates and the core_clk driving cell of the SDC"
  puts $report "flops must lie within [join $window " to "] ps at SS, and within $skew_limit ps of each other at every corner"
  puts $report "port registers are recorded against a band of $port_band ps around the mean, which the sign-off clocks check judges"
  puts $report ""
  puts $report [format "%-6s %6s %8s %8s %8s %8s %16s" corner flops min_ps mean_ps max_ps skew_ps port_offset_ps]
  foreach figures $summary {
    puts $report [format "%-6s %6d %8.1f %8.1f %8.1f %8.1f %7.1f..%-7.1f" {*}$figures]
  }
  foreach corner $corners {
    puts $report ""
    puts $report [join $text($corner) "\n"]
  }
  set verdict [expr {$failures ? "$failures failed" : "all passed"}]
  puts $report ""
  puts $report "clock_insertion: $verdict on $database ([expr {[clock seconds] - $start}] s)"
  close $report
  puts [exec cat $report_dir/clock_insertion.txt]
  exit [expr {$failures ? 1 : 0}]
}

set corner $::env(CORNER)
set section [open $report_dir/clock_insertion_$corner.txt w]

proc line {text} {
  global section
  puts $section $text
}

proc finish {status} {
  global section corner
  line "DONE $corner"
  close $section
  exit $status
}

proc stop {text} {
  global corner
  line "FAIL $corner session: $text"
  finish 1
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/tdf/setup.tcl
set_thread_count 1

if {![file exists $database]} { stop "missing $database" }
read_db $database
read_timing_views $corner $read_flavours $macro_masters

# parasitics
if {$spef_dir eq ""} {
  source $kit_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  # a file for each corner, else one for all, since the kit has one set of extraction rules
  set lower [string tolower $corner]
  set files [lsort -unique [glob -nocomplain -directory $spef_dir *_$corner.spef *_$lower.spef $corner.spef $lower.spef]]
  if {![llength $files]} { set files [glob -nocomplain -directory $spef_dir *.spef] }
  if {[llength $files] != 1} { stop "expected one SPEF for $corner in $spef_dir, found [llength $files]" }
  read_spef [lindex $files 0]
  set parasitics "from [lindex $files 0]"
}

set ::clock_tree_built 1
if {[catch {read_constraints constraints/tdf_func.sdc} message]} { stop $message }
set_propagated_clock [all_clocks]
set clock [sta::find_clock core_clk]
if {$clock eq "NULL"} { stop "no clock core_clk" }

# latency of every register clock pin of core_clk
proc active_edge {vertex} {
  set edges [$vertex out_edge_iterator]
  set active ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

proc latency {pin} {
  global clock
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if {$edge eq ""} { error "no clock-to-output arc at [get_full_name $pin]" }
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {(\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name mark kind] || $name ne "core_clk"} continue
      if {$kind ne "prop"} { error "core_clk is ideal at [get_full_name $pin]" }
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      lappend times [expr {[$path arrival] - [$clock time $source_edge]}]
    }
    $paths finish
  }
  if {![llength $times]} { error "core_clk does not reach [get_full_name $pin]" }
  return [ps [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

sta::worst_slack_cmd max
set flops {}
set banks {}
set register_of {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  set instance [$pin instance]
  if {[catch {latency $pin} value]} { stop $value }
  set entry [list $value [get_full_name $pin]]
  if {[[$instance cell] name] in $macro_masters} {
    lappend banks $entry
  } else {
    lappend flops $entry
  }
  dict set register_of [get_full_name $instance] $entry
}
if {![llength $flops]} { stop "no flop clocked by core_clk" }
set flops [lsort -real -index 0 $flops]
set values [lmap entry $flops { lindex $entry 0 }]
set low [lindex $values 0]
set high [lindex $values end]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set skew [expr {$high - $low}]

# registers on port paths: a port and a register with only gates between them
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(scan_|.*_rst_n$)} [get_full_name $port]]} { lappend inputs $port }
}
set outputs {}
foreach port [all_outputs] {
  if {![regexp {^scan_} [get_full_name $port]]} { lappend outputs $port }
}
set port_registers {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set name [get_full_name [[get_property $end endpoint] instance]]
  if {[dict exists $register_of $name]} { dict set port_registers $name [dict get $register_of $name] }
}
foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 100] {
  set name [get_full_name [[get_property $end startpoint] instance]]
  if {[dict exists $register_of $name]} { dict set port_registers $name [dict get $register_of $name] }
}
if {![dict size $port_registers]} { stop "no core_clk register found on a port path" }
set offsets [lsort -real -index 0 [lmap entry [dict values $port_registers] {
  list [expr {[lindex $entry 0] - $mean}] [lindex $entry 1]
}]]
set port_low [lindex $offsets 0 0]
set port_high [lindex $offsets end 0]

# section of the report
proc pins {entries} {
  join [lmap entry $entries { format "    %8.1f  %s" {*}$entry }] "\n"
}

line "corner $corner, parasitics $parasitics"
line [format "  %d flops: min %.1f, mean %.1f, max %.1f, skew %.1f ps" [llength $flops] $low $mean $high $skew]
line "  earliest flops"
line [pins [lrange $flops 0 4]]
line "  latest flops"
line [pins [lreverse [lrange $flops end-4 end]]]
line "  [llength $banks] banks (typical view at every corner)"
line [pins [lsort -real -index 0 $banks]]
line [format "  %d port registers, offset from the mean %.1f to %.1f ps" [dict size $port_registers] $port_low $port_high]
line [pins [lrange $offsets 0 2]]
line [pins [lrange $offsets end-2 end]]
if {max(abs($port_low), abs($port_high)) > $port_band} {
  line "  note: port registers beyond $port_band ps of the mean"
}
line [format "SUMMARY %s %d %.1f %.1f %.1f %.1f %.1f %.1f" $corner [llength $flops] $low $mean $high $skew $port_low $port_high]

set failed 0
proc judge {name passed detail} {
  global corner failed
  if {$passed} {
    line "PASS $corner $name: $detail"
  } else {
    line "FAIL $corner $name: $detail"
    incr failed
  }
}

if {$corner eq "SS"} {
  lassign $window floor ceiling
  set outside [lsearch -all -inline -not -exact [lmap value $values { expr {$value >= $floor && $value <= $ceiling} }] 1]
  judge insertion [expr {![llength $outside]}] \
    [format "%d of %d flops outside %d to %d ps" [llength $outside] [llength $flops] $floor $ceiling]
}
judge skew [expr {$skew <= $skew_limit}] [format "%.1f ps, limit %d" $skew $skew_limit]
finish [expr {$failed ? 1 : 0}]
