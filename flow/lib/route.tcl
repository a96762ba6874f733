# =============================================================================
# route.tcl : global and detailed routing, antennas and fill
# =============================================================================

source flow/lib/common.tcl

set ::clock_tree_built 1
flow_read_stage 4_cts.odb
source flow/$::design/clock.tcl
source flow/$::design/route.tcl

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------
route_setup
global_route -congestion_report_file $::reports_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
flow_report_timing grt
flow_report grt_electrical.rpt {
  report_check_types -max_slew -max_capacitance -violators
}

# -----------------------------------------------------------------------------
# Repair against the global routes
# -----------------------------------------------------------------------------
# The placement estimate takes a net's Steiner tree, but write-bus nets to
# the outer frame banks cross the inner bank on M5 and M6 and drop into a
# crowded channel, so their routes run 2 to 3 times their half perimeter.
# Repaired only at placement, such nets reached 0.76 ns of slew once routed.
# Here the routes are known, so electrical repair and hold repair see the
# detours, and keep margin for the detailed router's changes.
repair_design -slew_margin $::route_slew_margin_pct -cap_margin $::route_cap_margin_pct
repair_timing -hold -hold_margin $::route_hold_margin_ps -setup_margin $::setup_slack_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Legalizing some 5,000 hold buffers moves their neighbours and reroutes
# their nets, which took 4 ps of the margin (20.0 to 16.0 ps), so hold is
# repaired once more on the legal placement.
repair_timing -hold -hold_margin $::route_hold_margin_ps -setup_margin $::setup_slack_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::reports_dir/route_congestion_repaired.rpt
estimate_parasitics -global_routing
flow_report_timing grt_repaired
flow_report grt_repaired_electrical.rpt {
  report_check_types -max_slew -max_capacitance -violators
}

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
proc route_antenna_violations {name} {
  set count [check_antennas -report_file $::reports_dir/$name]
  puts "ROUTE: $count antenna violations ($name)"
  return $count
}

# The kit has no diode cell, so a violation is mended by a jumper to a
# higher layer.
if {[route_antenna_violations grt_antennas.rpt] > 0} {
  repair_antennas -jumper_only -iterations 5
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  route_antenna_violations grt_antennas_repaired.rpt
}

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
filler_placement $::route_fill_cells
global_connect
check_placement -verbose

flow_write_stage 5_1_grt

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------
detailed_route -output_drc $::reports_dir/route_drc.rpt \
  -droute_end_iter $::route_end_iteration -verbose 1

if {[route_antenna_violations route_antennas.rpt] > 0} {
  repair_antennas -jumper_only -iterations 3
  detailed_route -output_drc $::reports_dir/route_drc.rpt \
    -droute_end_iter $::route_end_iteration -verbose 1
  route_antenna_violations route_antennas_repaired.rpt
}

set drc_count [detailed_route_num_drvs]
puts "ROUTE: $drc_count violations left by the router"
if {![design_is_routed]} {
  error "ROUTE: nets left unrouted"
}

flow_write_stage 5_route

flow_report route_design.rpt {
  flow_report_cells
  flow_report_utilization
  report_design_area
}
