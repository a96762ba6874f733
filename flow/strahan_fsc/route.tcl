# =============================================================================
# route.tcl : strahan_fsc routing settings
# =============================================================================

# =============================================================================
# Layers
# =============================================================================
# Signals stay at or below M7, which the die grid above needs free of them.
# Nets of the clock tree above the leaves are routed on M5 to M7, where
# their double spacing costs least.
set ::route_signal_layers "$::min_routing_layer-$::max_routing_layer"
set ::route_clock_layers  $::clock_layers

# Routing use is low (the placed cells fill under a fifth of the space
# beside the macros), so the platform's flat reserve is kept.
set ::route_layer_adjustment 0.25

proc route_setup {} {
  set_routing_layers -signal $::route_signal_layers -clock $::route_clock_layers
  set_global_routing_layer_adjustment $::route_signal_layers $::route_layer_adjustment
}

# =============================================================================
# Fill
# =============================================================================
# Decaps where they fit, then plain fill, in every threshold voltage, since
# the filler placer fills each gap with the flavour of its neighbours. They
# go in ahead of detailed routing, because decaps placed after it can break
# spacing to the wires.
set ::route_fill_cells {}
foreach vt $::vt_list {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend ::route_fill_cells ${cell}_ASAP7_75t_[dict get $::vt_tag $vt]
  }
}

# =============================================================================
# Detailed routing
# =============================================================================
# The router reaches its last count of violations by the tenth iteration on
# this block, and the stock 64 only repeat it for an hour.
set ::route_end_iteration 24
