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
# Hold margins by endpoint class
# -----------------------------------------------------------------------------
# repair_timing takes one hold margin for every endpoint. The flop-to-flop
# margin is given to it, and the other classes get the difference as hold
# uncertainty on their clock pins, which it honours. A pin's uncertainty
# takes the place of the SDC's clock uncertainty, so that is measured on
# the worst register endpoint first and added. The SDC gives every clock
# the same hold uncertainty.
proc route_hold_registers {} {
  set registers {}
  foreach pattern {DFF* SDF* ASYNC_DFF* DHL* DLL* ICG*} {
    set registers [concat $registers [get_cells -quiet -filter "ref_name =~ $pattern"]]
  }
  return $registers
}

proc route_sdc_hold_uncertainty {} {
  set registers [route_hold_registers]
  set inputs [get_pins -of_objects $registers -filter "direction == input && name != CLK"]
  set path [lindex [find_timing_paths -path_delay min -to $inputs -group_path_count 1] 0]
  set endpoint [get_property $path endpoint]
  set slack [get_property $path slack]
  set clock_pin [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "name == CLK"]
  # a path found before the change is stale after it
  set_clock_uncertainty -hold 0 $clock_pin
  set path [lindex [find_timing_paths -path_delay min -to $endpoint -group_path_count 1] 0]
  set uncertainty [expr {[get_property $path slack] - $slack}]
  unset_clock_uncertainty -hold $clock_pin
  return $uncertainty
}

proc route_set_hold_margins {} {
  set base [route_sdc_hold_uncertainty]

  set macro_clocks {}
  foreach {clock controller macro_pins} $::clock_domains {
    set macro_clocks [concat $macro_clocks [get_pins $macro_pins]]
  }

  # clock pins of the registers that input ports reach
  set ports {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $::route_hold_static_ports} {
      lappend ports $port
    }
  }
  set port_cells {}
  foreach path [find_timing_paths -path_delay min -from $ports -group_path_count 1000000 \
                  -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[string first / [get_full_name $endpoint]] > 0} {
      lappend port_cells [get_cells -of_objects $endpoint]
    }
  }
  set port_clocks [get_pins -quiet -of_objects [lsort -unique $port_cells] -filter "name == CLK"]

  set ::route_hold_pins {}
  foreach {pins margin} [list $port_clocks $::route_hold_margin_port_ps \
                              $macro_clocks $::route_hold_margin_macro_ps] {
    set uncertainty [expr {$base + $margin - $::route_hold_margin_flop_ps}]
    if {$uncertainty < 0} {
      error "ROUTE: hold margin $margin ps is below the flop-to-flop margin by more than the SDC's $base ps"
    }
    set_clock_uncertainty -hold $uncertainty $pins
    set ::route_hold_pins [concat $::route_hold_pins $pins]
  }
  puts [format "ROUTE: hold margins %.1f ps flop to flop, %.1f ps on %d port-input clock pins,\
    %.1f ps on %d macro clock pins (SDC uncertainty %.1f ps)" $::route_hold_margin_flop_ps \
    $::route_hold_margin_port_ps [llength $port_clocks] $::route_hold_margin_macro_ps \
    [llength $macro_clocks] $base]
}

# A scan chain's step from one flop's QN to the next one's SI has no logic,
# so most of the hold misses at FF are there. A launching scan flop in LVT
# or SLVT is swapped for its RVT twin, whose slower clock-to-output covers
# several ps of the margin, where the flop's own paths keep the setup floor
# at SS. The twin has the same footprint and pins, so nothing moves.
proc route_slow_scan_launchers {} {
  set launchers [dict create]
  foreach pin [get_pins -hierarchical */SI] {
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack >= $::route_hold_margin_flop_ps} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    if {[regexp {^SDFHx[0-9]+_ASAP7_75t_(L|SL)$} [get_property $cell ref_name]]} {
      dict set launchers [get_full_name $cell] [list $cell $driver]
    }
  }
  set swapped 0
  set kept 0
  dict for {name entry} $launchers {
    lassign $entry cell driver
    set setup [get_property $driver slack_max]
    if {$setup ne "INF" && $setup < $::route_scan_rvt_setup_ps} {
      incr kept
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    regsub {_(L|SL)$} [[$inst getMaster] getName] {_R} twin
    $inst swapMaster [[ord::get_db] findMaster $twin]
    incr swapped
  }
  puts "ROUTE: $swapped scan chain launchers set to RVT, $kept kept for setup"
}

proc route_repair_hold {} {
  repair_timing -hold -hold_margin $::route_hold_margin_flop_ps -setup_margin $::setup_slack_margin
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
route_set_hold_margins
route_slow_scan_launchers
route_repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Legalizing some 5,000 hold buffers moved their neighbours and rerouted
# their nets, which took 4 ps of the margin in run c3, so hold is repaired
# once more on the legal placement.
route_repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::reports_dir/route_congestion_repaired.rpt
estimate_parasitics -global_routing
unset_clock_uncertainty -hold $::route_hold_pins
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
