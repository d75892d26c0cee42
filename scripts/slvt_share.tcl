if {![info exists ::env(DATABASE)] || ![info exists ::env(REPORT_DIR)]} {
  puts "usage: DATABASE=ODB REPORT_DIR=DIR openroad -exit scripts/slvt_share.tcl"
  exit 2
}
set database $::env(DATABASE)
set report_dir $::env(REPORT_DIR)
set limit 25.0

file mkdir $report_dir
set report [open $report_dir/slvt_share.txt w]

proc line {text} {
  global report
  puts $report $text
  puts $text
}

proc stop {text} {
  global report database
  line "FAIL $text"
  line "slvt_share: cannot run on $database"
  close $report
  exit 1
}

if {![file exists $database]} { stop "missing $database" }
if {[catch {read_db $database} message]} { stop "read_db: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "no block in $database" }
set unit [[ord::get_db_tech] getDbUnitsPerMicron]

# cells by flavour, leaving out macros and physical cells
foreach flavour {L R SL} {
  set count($flavour) 0
  set area($flavour) 0.0
}
set left_out 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
      || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr left_out
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  incr count($flavour)
  set area($flavour) [expr {$area($flavour) + [$master getWidth] * double([$master getHeight]) / ($unit * $unit)}]
}
set unknown [lsort -unique $unknown]
if {[llength $unknown]} { stop "masters of no known flavour: [lrange $unknown 0 4]" }
set cells [expr {$count(L) + $count(R) + $count(SL)}]
set total_area [expr {$area(L) + $area(R) + $area(SL)}]
if {!$cells} { stop "no standard cells in $database" }

line "database $database"
line "$cells standard cells counted, $left_out macros, taps, fill and decap cells left out"
line [format "%-8s %8s %8s %12s %8s" flavour cells share area_um2 share]
foreach {flavour label} {L LVT R RVT SL SLVT} {
  line [format "%-8s %8d %7.2f%% %12.2f %7.2f%%" $label $count($flavour) \
    [expr {100.0 * $count($flavour) / $cells}] $area($flavour) [expr {100.0 * $area($flavour) / $total_area}]]
}

set share [expr {100.0 * $count(SL) / $cells}]
if {$share > $limit} {
  line [format "FAIL slvt_share: %.2f%% of cells are SLVT, limit %.0f%%" $share $limit]
  close $report
  exit 1
}
line [format "PASS slvt_share: %.2f%% of cells are SLVT, limit %.0f%%" $share $limit]
close $report
