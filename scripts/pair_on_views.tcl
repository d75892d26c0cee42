set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
proc location {name default} {
  global root
  if {[info exists ::env($name)] && $::env($name) ne ""} { return [file normalize $::env($name)] }
  file normalize [file join $root $default]
}
# not report_dir, which flow/tdf_pair/setup.tcl sets to the build's own folder
set output_dir [location REPORT_DIR build/tdf_pair/reports]
set pair_dir [location PAIR_DIR build/tdf_pair]
set block_dir [location BLOCK_DIR build/tdf]
set view_dir [location VIEW_DIR $block_dir/views]
set constraint_dir [location CONSTRAINT_DIR constraints]
set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : {func shift}}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {SS FF}}]
set session_limit 1800
cd $root
file mkdir $output_dir

# one sta session for each mode and corner, one after the other
if {![info exists ::env(MODE)]} {
  set start [clock seconds]
  set failures 0
  set rows {}
  set sections {}
  foreach mode $modes {
    foreach corner $corners {
      set name pair_on_views_${mode}_$corner
      file delete $output_dir/$name.txt
      set crashed [catch {
        exec env MODE=$mode CORNER=$corner REPORT_DIR=$output_dir PAIR_DIR=$pair_dir BLOCK_DIR=$block_dir \
          VIEW_DIR=$view_dir CONSTRAINT_DIR=$constraint_dir timeout $session_limit sta -no_init -exit $script >& $output_dir/$name.log
      } message]
      set lines [expr {[file exists $output_dir/$name.txt] ? [split [string trimright [exec cat $output_dir/$name.txt] "\n"] "\n"] : {}}]
      if {[lindex $lines end] ne "DONE $mode $corner"} {
        lappend lines "FAIL $mode $corner session: ended without its report ([string range $message 0 200]), see $output_dir/$name.log"
      } elseif {$crashed && ![llength [lsearch -all -regexp $lines {^FAIL }]]} {
        lappend lines "FAIL $mode $corner session: $message"
      }
      incr failures [llength [lsearch -all -regexp $lines {^FAIL }]]
      foreach text [lsearch -all -inline -regexp $lines {^ROW }] {
        lappend rows [lrange $text 1 end]
      }
      lappend sections [join [lsearch -all -inline -not -regexp $lines {^(ROW|DONE) }] "\n"]
    }
  }

  set report [open $output_dir/pair_on_views.txt w]
  puts $report "tdf_pair timed on the Liberty views of tdf"
  puts $report "netlist and parasitics $pair_dir/final.v, final.spef"
  puts $report "u_west and u_east as $view_dir/tdf_CORNER.lib (max) and tdf_CORNER_early.lib (min), one corner a session"
  puts $report "constraints $constraint_dir/tdf_pair_MODE.sdc, port delays counted from each instance's mean register arrival:"
  puts $report "  the pair's clock arrival at the instance clock pin plus the mean flop insertion of $block_dir/reports/clock_insertion_CORNER.txt"
  puts $report ""
  puts $report [format "%-6s %-6s %-8s %10s %6s %10s %6s %9s" mode corner group setup_ps fail hold_ps fail endpoints]
  foreach row $rows {
    puts $report [format "%-6s %-6s %-8s %10s %6s %10s %6s %9s" {*}$row]
  }
  if {![llength $modes] || ![llength $corners]} {
    incr failures
    lappend sections "FAIL no session: modes '$modes', corners '$corners'"
  }
  foreach text $sections {
    puts $report ""
    puts $report $text
  }
  puts $report ""
  puts $report "pair_on_views: [expr {$failures ? "$failures failed" : "all passed"}] ([expr {[clock seconds] - $start}] s)"
  close $report
  puts [exec cat $output_dir/pair_on_views.txt]
  exit [expr {$failures ? 1 : 0}]
}

set mode $::env(MODE)
set corner $::env(CORNER)
set section [open $output_dir/pair_on_views_${mode}_$corner.txt w]

source scripts/session.tcl

source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/tdf_pair/setup.tcl
sta::set_thread_count 4

set sdc $constraint_dir/tdf_pair_$mode.sdc
set view $view_dir/tdf_$corner.lib
set early_view $view_dir/tdf_${corner}_early.lib
set clock_report $block_dir/reports/clock_insertion_$corner.txt
foreach file [list $pair_dir/final.v $pair_dir/final.spef $view $early_view $clock_report $sdc] {
  if {![file exists $file]} { stop "missing $file" }
}

# mean insertion of the block at this corner
set text [exec cat $clock_report]
if {![regexp -line "^corner $corner," $text] || ![regexp -line "^DONE $corner\$" $text]} {
  stop "$clock_report is not a complete report of corner $corner"
}
if {[regexp -all -line {^ +\d+ flops: } $text] != 1
    || ![regexp -line {^ +(\d+) flops: min [-0-9.]+, mean ([-0-9.]+), max } $text -> flop_count insertion(core_clk)]} {
  stop "no mean flop insertion in $clock_report"
}

# The clock report covers core_clk alone. The ring clock's insertion is taken midway
# between the shortest and longest clock tree path of the view, and the same figure of
# core_clk is printed beside its mean to show how far the two measures lie apart.
set view_text [exec cat $view]
if {![regexp {time_unit\s*:\s*"1ps"} $view_text]} { stop "$view: time unit is not 1ps" }
proc tree_midpoint {clock} {
  global view_text view
  if {![regexp [format {\n    pin\("%s"\) \{(.*?)\n    \}} $clock] $view_text -> group]} { error "$view: no pin $clock" }
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);} $side]
    if {[regexp -all "${side}_clock_tree_path;" $group] != 1 || ![regexp $pattern $group -> tree($side)]} {
      error "$view: no single ${side}_clock_tree_path rise figure on $clock"
    }
  }
  expr {($tree(min) + $tree(max)) / 2}
}
if {[catch {
  set insertion(ring_clk) [tree_midpoint ring_clk]
  set core_midpoint [tree_midpoint core_clk]
} message]} { stop $message }

# netlist, views and parasitics
suppress_msg 1212
foreach file [kit_liberty $corner $read_flavours] {
  read_liberty $file
}
if {[catch {
  read_liberty -max $view
  read_liberty -min $early_view
  read_verilog $pair_dir/final.v
  link_design $design
  read_spef $pair_dir/final.spef
} message]} { stop "views, netlist or parasitics: $message" }
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} { stop "the session's time unit is not 1 ps" }
set instances {u_west u_east}
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || [get_property $cell ref_name] ne $block_master || [get_property $cell is_hierarchical]} {
    stop "$instance is not an instance of the view $block_master"
  }
}
if {![llength [get_lib_cells -quiet tdf_$corner/$block_master]]} { stop "no cell $block_master in the library tdf_$corner of $view" }

# The chain and ring nets join the instances by abutment and have no wire at the pair,
# so their west drivers, and no other driver, must be without parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> unannotated listed partial]} {
  stop "unparsed parasitic annotation report: [string range $annotation 0 200]"
}
set abutted {}
foreach pin [get_pins {u_east/mv_in_* u_east/ring_in_*}] {
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} { lappend abutted [get_full_name [$edge from_pin]] }
  }
  $edges finish
}
set east_count [llength [get_pins {u_east/mv_in_* u_east/ring_in_*}]]
if {$partial || [lsort $listed] ne [lsort -unique $abutted] || [llength $abutted] != $east_count} {
  stop "parasitics: $unannotated drivers without and $partial partly without, expected exactly the $east_count west chain and ring outputs"
}
line "mode $mode, corner $corner, view $view"
line "  parasitics: the $unannotated abutted chain and ring nets alone have none"

# port delays from the mean register arrival
# The SDC's reference finds no register inside a view, so at_mean_arrival is replaced by
# a marker and every marked delay is held back. Once the clocks propagate, each is set
# again for each instance's ports, with the instance's register arrival added to an
# input delay and taken from an output delay.
set text [exec cat $sdc]
if {![regsub -all {\[at_mean_arrival } $text {[mean_register_arrival } text]} { stop "$sdc: no at_mean_arrival to replace" }
set substituted $output_dir/pair_on_views_${mode}_$corner.sdc
set out [open $substituted w]
puts -nonewline $out $text
close $out

proc mean_register_arrival {clock} {
  list -clock $clock -mean_register_arrival
}
set marked {}
rename ::sta::set_port_delay ::sta::set_port_delay_plain
proc ::sta::set_port_delay {command sta_command words directions} {
  set at [lsearch -exact $words -mean_register_arrival]
  if {$at < 0} { error "$command without the mean-arrival reference is not supported here: $words" }
  lappend ::marked [list $command [lreplace $words $at $at]]
}
set failed [catch {read_constraints $substituted} message]
rename ::sta::set_port_delay {}
rename ::sta::set_port_delay_plain ::sta::set_port_delay
if {$failed} { stop $message }
set_propagated_clock [all_clocks]

# instances behind a port, through the pair's buffers
proc instances_at {port} {
  global instances
  set ahead [expr {[get_property $port direction] eq "input" ? "out" : "in"}]
  set found {}
  set front [list [sta::find_pin [get_full_name $port]]]
  for {set level 0} {$level < 8 && [llength $front]} {incr level} {
    set next {}
    foreach pin $front {
      set edges [[lindex [$pin vertices] 0] ${ahead}_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {wire combinational}} continue
        set far [expr {$ahead eq "out" ? [$edge to_pin] : [$edge from_pin]}]
        set owner [get_full_name [$far instance]]
        if {$owner in $instances} {
          if {$owner ni $found} { lappend found $owner }
        } else {
          lappend next $far
        }
      }
      $edges finish
    }
    set front $next
  }
  return $found
}

proc register_arrival {instance clock side} {
  global insertion
  set pin [get_pins -quiet $instance/$clock]
  if {![llength $pin]} { error "no pin $instance/$clock" }
  set arrival [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} { error "$clock does not reach $instance/$clock" }
  expr {$arrival - [sta::time_sta_ui [[sta::find_clock $clock] time rise]] + $insertion($clock)}
}

set flag_names {-rise -fall -max -min -clock_fall -add_delay -source_latency_included -network_latency_included}
if {[catch {
  foreach clock {core_clk ring_clk} {
    foreach instance $instances {
      foreach side {max min} {
        set arrival($instance,$clock,$side) [register_arrival $instance $clock $side]
      }
      line [format "  %s %s: %.1f late, %.1f early = pin arrival + %.1f insertion" $instance $clock \
        $arrival($instance,$clock,max) $arrival($instance,$clock,min) $insertion($clock)]
    }
  }
  line [format "  insertion: core_clk %.1f ps, the mean of %d flops in the clock report; ring_clk %.1f ps, midway between the view's clock tree paths, which give %.1f ps for core_clk" \
    $insertion(core_clk) $flop_count $insertion(ring_clk) $core_midpoint]
  foreach call $marked {
    lassign $call command words
    unset -nocomplain keys flags
    sta::parse_key_args $command words keys {-clock -reference_pin} flags $flag_names
    set clock $keys(-clock)
    set side [expr {[info exists flags(-max)] ? "max" : "min"}]
    if {[info exists keys(-reference_pin)] || [info exists flags(-max)] == [info exists flags(-min)]} {
      error "$command $call: expected one of -max and -min and no -reference_pin"
    }
    set kept [lmap flag $flag_names { expr {[info exists flags($flag)] && $flag ni {-max -min} ? $flag : [continue]} }]
    lassign $words delay ports
    # An input seen by both instances takes the later arrival for setup and the earlier for hold.
    set input [expr {$command eq "set_input_delay"}]
    set pick [expr {$input == ($side eq "max") ? "max" : "min"}]
    set groups {}
    foreach port $ports {
      set owners [instances_at $port]
      if {![llength $owners]} { error "no instance behind [get_full_name $port]" }
      set offset [tcl::mathfunc::$pick {*}[lmap owner $owners { set arrival($owner,$clock,$side) }]]
      dict lappend groups [expr {$input ? $delay + $offset : $delay - $offset}] $port
    }
    dict for {value group} $groups {
      $command -clock $clock {*}$kept -$side [format %.4f $value] $group
    }
  }
} message]} { stop "port delays: $message" }
line "  port delays: [llength $marked] from $sdc set again from the instances' register arrival"

# arcs at every pin of the instances
# A pin without arcs passes only when the constraints hold it constant, it is a supply
# pin, or the interface description leaves it unread (Cost stream: bits 135:134 of each
# lane; Prefetch stream: prefetch_tlast).
set supply {VDD VSS}
set unread {costs_tdata[134] costs_tdata[135] costs_tdata[270] costs_tdata[271] prefetch_tlast}
set missing {}
foreach instance $instances {
  set kinds {}
  set exempt {}
  set no_hold {}
  foreach pin [get_pins $instance/*] {
    set name [get_property $pin lib_pin_name]
    set roles {}
    foreach vertex [$pin vertices] {
      foreach direction {in out} {
        set edges [$vertex ${direction}_edge_iterator]
        while {[$edges has_next]} {
          set edge [$edges next]
          set role [$edge role]
          if {$role eq "wire"} continue
          if {$role ni $roles} { lappend roles $role }
        }
        $edges finish
      }
    }
    set roles [lsort [string map {"Reg Clk to Q" clock-to-output} $roles]]
    if {[llength $roles]} {
      dict incr kinds [join $roles +]
      if {"setup" in $roles && "hold" ni $roles} { lappend no_hold $name }
    } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
      lappend exempt "$name (constant)"
    } elseif {$name in $supply} {
      lappend exempt "$name (supply)"
    } elseif {$name in $unread} {
      lappend exempt "$name (unread)"
    } else {
      lappend missing "$instance/$name"
    }
  }
  line "  arcs of $instance: [join [lmap {kind count} $kinds { string cat $count " " $kind }] ", "]"
  line "    without arcs: [join $exempt ", "]"
  line "    setup without hold: [join $no_hold " "]"
}
if {[llength $missing]} {
  line "FAIL $mode $corner arcs: [llength $missing] pins of the views without arcs: [join [lrange $missing 0 19] " "]"
} else {
  line "PASS $mode $corner arcs: every pin of both instances has a clock-to-output, constraint or combinational arc, apart from those listed without"
}

# groups
# One row an endpoint, since an endpoint checked against both clocks has a path in each
# of their groups.
proc timed {side where} {
  set worst {}
  foreach path [find_timing_paths {*}$where -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
    set slack [$path slack]
    set end [get_full_name [get_property $path endpoint]]
    if {$slack < 1e10 && (![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0])} {
      dict set worst $end [list $slack $path]
    }
  }
  lsort -real -index 0 [dict values $worst]
}

proc ps {seconds} {
  sta::format_time $seconds 1
}

set groups [list \
  chain [list -through [get_pins u_west/mv_out_*] -to [get_pins u_east/mv_in_*]] \
  ring [list -through [get_pins u_west/ring_out_*] -to [get_pins u_east/ring_in_*]] \
  inputs [list -from [all_inputs -no_clocks]] \
  outputs [list -to [all_outputs]]]
foreach {group where} $groups {
  set row [list $mode $corner $group]
  set endpoints 0
  foreach {side check} {max setup min hold} {
    set paths [timed $side $where]
    if {![llength $paths]} {
      line "FAIL $mode $corner $group $check: no timed path"
      lappend row - -
      continue
    }
    set worst [lindex $paths 0 0]
    set failing [llength [lmap entry $paths { expr {[lindex $entry 0] < 0 ? 1 : [continue]} }]]
    set endpoints [expr {max($endpoints, [llength $paths])}]
    line "  $group $check, worst endpoints"
    foreach entry [lrange $paths 0 4] {
      lassign $entry slack path
      line [format "    %9s  %s -> %s" [ps $slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
    line [format "%s %s %s %s %s: worst slack %s ps, %d of %d endpoints failing" [expr {$worst < 0 ? "FAIL" : "PASS"}] \
      $mode $corner $group $check [ps $worst] $failing [llength $paths]]
    lappend row [ps $worst] $failing
  }
  line "ROW $row $endpoints"
}
finish
