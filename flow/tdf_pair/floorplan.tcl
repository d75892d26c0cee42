source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/tdf_pair/setup.tcl
set_thread_count 8
suppress_message PPL 70

read_lef $kit_tech_lef
foreach flavour $read_flavours {
  read_lef [kit_cell_lef $flavour]
}
read_lef $block_views/$block_master.lef
read_timing_views SS $read_flavours {}
read_liberty $block_views/${block_master}_SS.lib
read_verilog $build_dir/synth.v
link_design $design
read_constraints constraints/tdf_pair_func.sdc

# abstract
# An obstruction past the outline covers the abutted pins of the other instance and
# the approach to every edge pin, which leaves pins without access at routing.
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $block_master]
foreach box [$master getObstructions] {
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$master getWidth] || [$box yMax] > [$master getHeight]} {
    set reach [format "%.3f x %.3f" [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
    set size [format "%.3f x %.3f" [expr {[$master getWidth] / double($unit)}] [expr {[$master getHeight] / double($unit)}]]
    error "$block_master: obstruction on [[$box getTechLayer] getName] reaches $reach um, past the outline of $size um"
  }
}

# outline
# The two instances abut along their long edges, with a margin of standard-cell rows
# around them. Offsets are multiples of 8.64 um, on every layer's track grid and on the
# row and site grid, so the instances' pins lie on the tracks of this level.
set block [ord::get_db_block]
set block_width [expr {[$master getWidth] / double($unit)}]
set block_height [expr {[$master getHeight] / double($unit)}]
set die_width [expr {2 * $block_width + 2 * $block_offset_x}]
set die_height [expr {$block_height + 2 * $block_offset_y}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

set west_x $block_offset_x
set east_x [expr {$block_offset_x + $block_width}]
place_macro -macro_name u_west -location [list $west_x $block_offset_y] -orientation R0 -exact
place_macro -macro_name u_east -location [list $east_x $block_offset_y] -orientation R0 -exact

# halo
# The margin grid and rows stop short of the instances, so that the wires to pins
# under a margin strap have room to jog over to a free track.
set halo_x [expr {round($block_halo_x * $unit)}]
set halo_y [expr {round($block_halo_y * $unit)}]
foreach name {u_west u_east} {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $block_halo_x -halo_width_y $block_halo_y

# pins
# Each port of an instance gets its pin on the die edge in line with the instance pin,
# on the same layer. The shared clock and reset inputs sit at the middle of the north
# edge, the shared scan inputs at the middle of the south edge.
proc instance_pin_shape {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      return [list [[$box getTechLayer] getName] [$iterm getBBox]]
    }
  }
  error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape"
}

set shared_index 0
set shared_from [expr {$die_width / 2 - $shared_span / 2}]
set shared_step [expr {$shared_span / [llength $shared_ports]}]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {$port in {VDD VSS}} continue
  if {$port in $shared_ports} {
    set layer [lindex $shared_layers [expr {$shared_index % [llength $shared_layers]}]]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($unit)}]
    set x [expr {$shared_from + ($shared_index + 0.5) * $shared_step}]
    place_pin -pin_name $port -layer $layer -location [list $x $die_height] \
      -pin_size [list $width $pin_length] -force_to_die_boundary
    incr shared_index
    continue
  }
  if {$port in $south_shared_ports} {
    set index [lsearch $south_shared_ports $port]
    set layer [lindex $shared_layers [expr {$index % [llength $shared_layers]}]]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($unit)}]
    set x [expr {$die_width / 2 + ($index - ([llength $south_shared_ports] - 1) / 2.0) * $shared_step}]
    place_pin -pin_name $port -layer $layer -location [list $x 0] \
      -pin_size [list $width $pin_length] -force_to_die_boundary
    continue
  }

  # the instance pin on this port's net, past its buffer if one was inserted
  set found ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $block_master} {
      set found $iterm
    }
  }
  if {$found eq ""} {
    error "port $port reaches no instance pin"
  }
  lassign [instance_pin_shape $found] layer box
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($unit)}]
  set inst_box [[$found getInst] getBBox]
  if {[$box yMax] == [$inst_box yMax]} {
    place_pin -pin_name $port -layer $layer -location [list $x $die_height] -pin_size [list $width $pin_length] -force_to_die_boundary
  } elseif {[$box yMin] == [$inst_box yMin]} {
    place_pin -pin_name $port -layer $layer -location [list $x 0] -pin_size [list $width $pin_length] -force_to_die_boundary
  } elseif {[$box xMin] == [$inst_box xMin]} {
    place_pin -pin_name $port -layer $layer -location [list 0 $y] -pin_size [list $pin_length $width] -force_to_die_boundary
  } else {
    place_pin -pin_name $port -layer $layer -location [list $die_width $y] -pin_size [list $pin_length $width] -force_to_die_boundary
  }
}

# power grid
# M8 and M9 straps run over both instances and join their M7 supply pins. The margin
# rows get rails and M5 to M7 straps of their own.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing 1.6 -pitch $top_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing 1.6 -pitch $top_strap_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the deck wants 45 nm between V6 cuts and wider spacing of V8 cuts than pdngen leaves
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The margin straps reach one row into the halo. Cut at its edge, they only half
# covered the first rail beyond it, which got no via, so the first row north of the
# instances had its VSS rail joined to the grid only at the side margins, about 90
# um away (run-7: 3.97 % of drop at the clock root).
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($unit)}]
set grid_halo_y [expr {$block_halo_y - $row_height}]
define_pdn_grid -name blocks -macro -cells $block_master -voltage_domains CORE \
  -halo [list $block_halo_x $grid_halo_y $block_halo_x $grid_halo_y]
add_pdn_connect -grid blocks -layers {M7 M8}
pdngen

write_db $build_dir/floorplan.odb
