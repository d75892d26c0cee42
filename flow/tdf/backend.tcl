# clock tree and repair
set corners {SS FF}
set clock_wire_layer M5
set bank_clock_pin clk
# An LVT tree put the mean insertion near 385 ps at SS, so the tree and the clock
# gates are SLVT, which brings it near 320 ps for about 2,800 cells.
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_nets {core_clk ring_clk}
set gate_group_sinks 16
set gate_group_span 24.0
set gate_sizes {5 ICGx2_ASAP7_75t_SL 10 ICGx3_ASAP7_75t_SL 1000000 ICGx4_ASAP7_75t_SL}
# Leaves of 24 flops in clusters of up to 50 um gave a clock slew of 122.6 ps at TT
# (run-5 sign-off, limit 60) even with BUFx12, so the clusters are smaller.
set clock_cluster_sinks 16
set clock_cluster_span 30
# The routed tree comes out below the placement estimate (run-4: 36 ps, run-7:
# 26 ps), and its latest flops lie about 38 ps above the mean (run-7: 315.2 ps,
# 290.5 to 353.7 ps at SS). Root buffers are added while the estimate is more than
# half a step below the target, so the estimate ends between 315 and 335 ps and the
# latest flops about 330 to 350 ps once routed. The ECO lifts early flops.
set insertion_target 325
set insertion_step 20
set setup_margin 0
# flat timing of a level above reads hold inside a block a few ps worse
set hold_margin 6
set hold_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set test_controls {scan_en scan_mode}

# routing
# detailed routing runs alone at its stage, so it takes all but one core
set route_threads 14
# Run-3 left M6 and M7 nearly empty while M2 and M3 carried most of the detailed
# router's violations, so the lower layers are kept emptier at global route.
set layer_adjustments {M2 0.6 M3 0.45 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
set route_iterations 64

# routed ECO
# Run-5's ECO read a step of 11.1 ps for its root buffer on the route stage's SPEF,
# but once routed the mean moved by 0.9 ps (294.7 to 295.6 ps at SS): the port net
# kept its old parasitics in the estimate, and a strong buffer at the port mostly
# takes the load off the port's driver. Root buffers are therefore left to the clock
# stage, and the ECO delays only the early flops' leaf nets, whose estimate held.
set insertion_window {270 350}
set eco_corners {SS TT FF}
set eco_root_buffers_max 0
set eco_root_step 10.0
set eco_window_guard 3.0
set eco_early_buffer BUFx2_ASAP7_75t_SL
set eco_early_rounds 3
# Rerouting every net after the first ECO's repair moved setup by up to 26 ps and
# hold by up to 13 ps, so its repair keeps margins for the new wiring.
set eco_setup_margin 10
# run-5's second ECO, at 10 ps of hold margin, still read -0.6 ps at FF once routed
set eco_hold_margin 12
# Rerouting after run-5's repair left 16 pins at up to 0.334 ns against 0.32 ns.
set eco_slew_margin 10
set eco_leaf_sinks 16
set eco_leaf_buffer BUFx12_ASAP7_75t_SL
# the ECO runs alone at its stage, as detailed routing does
set eco_threads $route_threads

# hand-off views
set view_dir build/tdf/views

# nets whose wires a routed edit invalidates
# A net counts as changed when its pins differ from the snapshot, or when one of its
# cells moved or took a master of another layout. Threshold flavours of one cell share
# a layout, so a swap between them changes no wire.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc cell_layout {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} layout
  list [$inst getLocation] $layout
}

proc layout_snapshot {block} {
  set pins {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_layout $inst]
  }
  list $pins $cells
}

proc unroute_changed_nets {block snapshot} {
  lassign $snapshot pins cells
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [cell_layout $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  dict size $touched
}
