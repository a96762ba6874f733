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
# detailed ones.
set ::route_slew_margin_pct 20
set ::route_cap_margin_pct  20

# Hold is repaired here to the ECO's aim of 10 ps plus what each class of
# endpoint loses from the global routes to extraction. Measured on release
# 1.3's run t4 (its global routes against its extraction, with the fitted
# layer values, at FF), 99% of the endpoints within 30 ps of the margin
# lost at most 8.9 ps into the macros, 8.5 ps from input ports and 4.8 ps
# between registers (release 1.2's routes, run c3: 12.8, 7.4 and 3.2). A
# class's margin goes onto the clock pins of its endpoints, so a register
# with both port and register inputs takes the port margin on all of them.
# test_mode and scan_en are held constant in every sign-off mode, so their
# paths take the register margin.
set ::route_hold_margin_macro_ps 18.9
set ::route_hold_margin_port_ps  18.5
set ::route_hold_margin_flop_ps  14.8
set ::route_hold_static_ports    {test_mode scan_en}

# A scan flop that launches a chain step with too little hold goes to RVT
# where every path from it has this much setup slack at SS. On the clock
# stage's database of trial x1 this took the chain steps below the margin
# from 2,334 to 1,288 of 6,134.
set ::route_scan_rvt_setup_ps 100.0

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
