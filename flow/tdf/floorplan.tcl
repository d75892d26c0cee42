source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/tdf/setup.tcl
set_thread_count 8
suppress_message PPL 70

read_kit_views SS $read_flavours $macro_masters
read_verilog $build_dir/synth.v
link_design $design

source flow/tdf/eco.tcl
read_constraints constraints/tdf_func.sdc

# outline
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_x1 $core_y1]
source $kit_dir/openRoad/make_tracks.tcl

# prior-state banks
# Each bank sits in its sixth of the core height, east edge on the core edge, pins
# facing west. Its origin snaps to 2.16 um, a multiple of both the row height and the
# M4 pitch, so that the pins lie on M4 tracks.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  regexp {(\d+)[^0-9]*$} [$inst getName] -> index
  lappend banks [list $index $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != $bank_count} {
  error "found [llength $banks] instances of $bank_master, expected $bank_count"
}

set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set slot [expr {($core_y1 - $core_margin) / $bank_count}]
foreach entry $banks {
  lassign $entry index inst
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($unit)}]
  set height [expr {[$master getHeight] / double($unit)}]
  set x [expr {$core_x1 - $width}]
  set y [expr {$core_y1 - ($index + 1) * $slot + ($slot - $height) / 2}]
  set y [expr {round($y / $bank_grid) * $bank_grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM

  # halo and pin keep-out
  set box [$inst getBBox]
  set keepout [expr {round($bank_pin_keepout * $unit)}]
  set halo [expr {round($bank_halo * $unit)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $halo}] \
    [$box xMax] [expr {[$box yMax] + $halo}]
}

# standard cell rows, taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $bank_pin_keepout -halo_width_y $bank_halo

# pins
# Ports are spread evenly over a span of the edge and alternate between the layers given.
proc place_edge_pins {ports edge layers from to} {
  global die_width die_height pin_length
  set count [llength $ports]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north { set location [list $along $die_height]; set size [list $width $pin_length] }
      south { set location [list $along 0]; set size [list $width $pin_length] }
      west { set location [list 0 $along]; set size [list $pin_length $width] }
      east { set location [list $die_width $along]; set size [list $pin_length $width] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus {name high {low 0}} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set middle [expr {$die_width / 2}]
set clock_from [expr {$middle - $clock_pin_span / 2}]
set clock_to [expr {$middle + $clock_pin_span / 2}]

# north edge: lane 0 costs west of the clocks, lane 1 costs and prefetch east of them
set lane0 [concat {costs_tvalid costs_tready costs_tuser costs_tlast} [bus costs_tdata 135]]
set clocks {ring_rst_n core_rst_n core_clk ring_clk}
set lane1 [bus costs_tdata 271 136]
set prefetch [concat {prefetch_tvalid prefetch_tready prefetch_tuser prefetch_tlast} [bus prefetch_tdata 63]]
place_edge_pins $lane0 north $north_layers $core_margin $clock_from
place_edge_pins $clocks north $north_layers $clock_from $clock_to
place_edge_pins [concat $lane1 $prefetch] north $north_layers $clock_to $core_x1

# south edge: results, scan, writeback
set results [concat [bus results_tdata 39] {results_tvalid results_tready results_tuser results_tlast}]
set scan [concat {scan_en scan_mode} [bus scan_in 7] [bus scan_out 7]]
set writeback [concat {writeback_tvalid writeback_tready writeback_tuser writeback_tlast} [bus writeback_tdata 63]]
place_edge_pins [concat $results $scan $writeback] south $south_layers $core_margin $core_x1

# long edges: chain at mid height, ring near the north, same offsets on both sides
set chain_west [concat mv_in_valid [bus mv_in_data 31]]
set chain_east [concat mv_out_valid [bus mv_out_data 31]]
set chain_span [expr {[llength $chain_west] * $side_pin_pitch}]
set chain_from [expr {$die_height / 2 - $chain_span / 2}]
place_edge_pins $chain_west west $side_layer $chain_from [expr {$chain_from + $chain_span}]
place_edge_pins $chain_east east $side_layer $chain_from [expr {$chain_from + $chain_span}]

# The ring pins are centred on the rows between bank 0 and the north edge, so that
# the east output buffers stand at their pins. Beside the bank they stood 16 um
# away, and the timing model counted that wire as part of the level above's load
# (run-7: ring_out_data[7] 11.3 ps below flat timing at SS).
set ring_west [concat ring_in_valid [bus ring_in_data 7]]
set ring_east [concat ring_out_valid [bus ring_out_data 7]]
set bank_top [expr {[[[lindex $banks 0 1] getBBox] yMax] / double($unit) + $bank_halo}]
set ring_span [expr {[llength $ring_west] * $side_pin_pitch}]
set ring_from [expr {($bank_top + $core_y1 - $ring_span) / 2}]
set ring_to [expr {$ring_from + $ring_span}]
place_edge_pins $ring_west west $side_layer $ring_from $ring_to
place_edge_pins $ring_east east $side_layer $ring_from $ring_to

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $top_strap_width -spacing 0.096 -pitch $top_strap_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the deck wants 45 nm between V6 cuts, more than pdngen leaves by default
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# M5 straps across the banks' M4 supply stripes
define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains CORE \
  -halo [list $bank_halo $bank_halo $bank_halo $bank_halo]
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch $bank_strap_pitch -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
pdngen

write_db $build_dir/floorplan.odb
