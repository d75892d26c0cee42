# Every warning while the SDC is read fails the stage, so a pattern that matches
# nothing never leaves a constraint out unnoticed.
proc read_constraints {file} {
  set ::constraint_warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    lappend ::constraint_warnings "STA-$id $message"
    ::sta::sta_warn_plain $id $message
  }
  set failed [catch {read_sdc $file} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    error "$file: $result"
  }
  if {[llength $::constraint_warnings]} {
    error "$file: [llength $::constraint_warnings] warnings, first: [lindex $::constraint_warnings 0]"
  }
}

# check_setup in full: unconstrained endpoints, unclocked registers, ports without
# delays, loops. Asynchronous inputs carry a set_max_delay in place of an input delay,
# and the endpoints that such a bound alone times are not counted as unconstrained.
proc check_constraints {report_dir asynchronous} {
  file mkdir $report_dir
  set out [open $report_dir/check_setup.txt w]
  set first ""
  foreach {kind flags} {input_delay {1 0 0 0 0 0 0} output_delay {0 1 0 0 0 0 0} multiple_clock {0 0 1 0 0 0 0}
                        clock {0 0 0 1 0 0 0} endpoints {0 0 0 0 1 0 0} loops {0 0 0 0 0 1 0} generated_clocks {0 0 0 0 0 0 1}} {
    foreach finding [sta::check_timing_cmd {*}$flags] {
      set objects [lrange $finding 1 end]
      if {$kind eq "input_delay"} {
        set objects [lmap name $objects { expr {$name in $asynchronous ? [continue] : $name} }]
        if {![llength $objects]} continue
      }
      if {$kind eq "endpoints"} {
        set objects [lmap name $objects { expr {[bounded $name] ? [continue] : $name} }]
        if {![llength $objects]} continue
      }
      puts $out "$kind: [lindex $finding 0]"
      foreach object $objects {
        puts $out "  $object"
      }
      if {$first eq ""} {
        set first "$kind: [lindex $finding 0] [lindex $objects 0]"
      }
    }
  }
  close $out
  if {$first ne ""} {
    error "check_setup: $first (all in $report_dir/check_setup.txt)"
  }
}

proc bounded {pin_name} {
  foreach path [find_timing_paths -to [get_pins $pin_name] -path_delay max] {
    if {[$path slack] < 1e10} {
      return 1
    }
  }
  return 0
}

proc standard_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {$area / double($unit * $unit)}]
}

# the unit of a path end is the first level of its hierarchical name
proc unit_of {name} {
  if {[regexp {^([^.]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

# slack summary, the worst setup paths and a row of runs.csv
proc report_stage {stage report_dir {overflow ""} {violations ""}} {
  file mkdir $report_dir
  set wns [sta::format_time [sta::worst_slack_cmd max] 1]
  set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
  set hold [sta::format_time [sta::worst_slack_cmd min] 1]
  set area [format %.1f [standard_cell_area]]

  set paths [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack]
  set rows {}
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    lappend rows [list [sta::format_time [$path slack] 1] [unit_of $start] [unit_of $end] $start $end]
  }
  set rows [lrange [lsort -real -index 0 $rows] 0 19]

  set out [open $report_dir/${stage}_paths.txt w]
  puts $out "stage $stage: wns $wns ps, tns $tns ps, worst hold $hold ps, cell area $area um2"
  puts $out [format "%9s  %-24s %-24s %s" slack_ps start_unit end_unit "startpoint -> endpoint"]
  foreach row $rows {
    lassign $row slack start_unit end_unit start end
    puts $out [format "%9s  %-24s %-24s %s -> %s" $slack $start_unit $end_unit $start $end]
  }
  close $out
  puts "stage $stage: wns $wns ps, tns $tns ps, hold $hold ps, area $area um2"

  if {[info exists ::env(RUN)] && $::env(RUN) ne ""} {
    set commit [exec git rev-parse --short HEAD]
    if {[exec git status --porcelain --untracked-files=no] ne ""} {
      append commit -dirty
    }
    set csv [open runs/runs.csv a]
    puts $csv [join [list $::env(RUN) $stage $wns $tns $hold $overflow $violations $area $commit] ,]
    close $csv
  }
}

# constraints once the tree is built
# The port budgets count from the mean arrival at the registers, which the SDC reads
# only once the tree exists. The test controls are then freed so that hold repair sees
# the shift paths; their setup is dropped since the shift constraints time them at
# 200 MHz and no functional path starts at them. The scan enable takes the shift
# constraints' minimum input delay, since without one its hold to the scan flops and
# clock gates is never repaired (run-7: -17.7 ps at FF at sign-off).
proc read_built_constraints {file test_controls} {
  set ::clock_tree_built 1
  read_constraints $file
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports $test_controls]
  set_false_path -setup -from [get_ports $test_controls]
  set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports $::scan_enable_port]
}

# mean, earliest and latest clock arrival at the flops at one corner, in ps
# The latencies are those of the SDC's mean-arrival reference, midway between the
# early and late arrival, as the insertion check measures them.
proc insertion_figures {clock corner} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    lappend arrivals [expr {[dict get $corners $corner] * 1e12}]
  }
  set mean [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# detailed route, fill, the final database and netlist, then slack from the
# extracted layout
# Write the database and the DEF before extraction, which drops the router's patches.
# The kit has one set of extraction rules, so every corner reads the same SPEF.
proc route_and_finish {build_dir report_dir corners iterations {stage final}} {
  global kit_dir kit_fill_cells kit_empty_cells
  file mkdir $build_dir
  detailed_route -output_drc $report_dir/${stage}_drc.rpt -droute_end_iter $iterations \
    -or_seed 42 -verbose 1
  write_db $build_dir/routed.odb
  check_antennas -report_file $report_dir/antenna_detail_route.txt

  filler_placement $kit_fill_cells
  global_connect
  check_placement -verbose

  set violations [llength [regexp -all -inline -line {^violation type} [exec cat $report_dir/${stage}_drc.rpt]]]
  write_final $build_dir $report_dir $corners $stage $violations
}

# the final database, DEF, netlist and SPEF, then slack from the extracted layout
proc write_final {build_dir report_dir corners stage violations} {
  global kit_dir kit_empty_cells
  write_db $build_dir/final.odb
  write_def $build_dir/final.def
  write_verilog -remove_cells $kit_empty_cells $build_dir/final.v

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $build_dir/final.spef
  foreach corner $corners {
    read_spef -corner $corner $build_dir/final.spef
  }
  report_stage $stage $report_dir "" $violations
}
