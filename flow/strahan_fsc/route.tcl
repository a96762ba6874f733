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

# =============================================================================
# Repair against the global routes
# =============================================================================
# The margins cover the difference between the global routes and the
# detailed ones. With 12 ps of hold margin here, the strip buffers' write
# inputs read +11.9 ps at FF on the global routes and +6.0 ps at sign-off
# (run c2), a loss of 6 ps to detailed routing and extraction. 20 ps keeps
# 10 ps at sign-off with 4 ps to spare.
set ::route_slew_margin_pct 20
set ::route_cap_margin_pct  20
set ::route_hold_margin_ps  20.0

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

# =============================================================================
# ECO
# =============================================================================
set ::eco_slew_margin_pct 5
set ::eco_cap_margin_pct  5
# Hold is repaired to the sign-off aim of 10 ps, which the route stage's
# margin is sized to leave untouched.
set ::eco_hold_margin_ps  10.0
