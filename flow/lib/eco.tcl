# =============================================================================
# eco.tcl : timing repair and incremental route on the routed database
# =============================================================================

source flow/lib/common.tcl

set ::clock_tree_built 1
flow_read_stage 6_final.odb
source flow/$::design/clock.tcl
source flow/$::design/route.tcl
route_setup

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The final stage's extraction, read once for each corner
foreach corner [dict keys $::corners] {
  read_spef -corner $corner $::build_dir/6_final.spef
}
flow_report_timing eco_start

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Every cell that is there now is noted with its master and place, so that
# only new and resized cells move.
proc eco_cell_state {} {
  set state [dict create]
  foreach inst [[flow_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(FILLER|DECAP)} $master]} {
      dict set state [$inst getName] [list $master {*}[$inst getLocation]]
    }
  }
  return $state
}
set before [eco_cell_state]

# The parasitics here are extracted, as sign-off's are. Electrical repair
# keeps a little margin, and hold is repaired to a few ps, so that a later
# rebuild with slightly different wiring does not tip either.
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::eco_slew_margin_pct -cap_margin $::eco_cap_margin_pct
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $::eco_hold_margin_ps -setup_margin 0

set locked {}
foreach inst [[flow_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set after [eco_cell_state]
set changed_cells {}
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    lappend changed_cells $name
  }
}
set removed_cells [llength [lmap name [dict keys $before] {
  if {[dict exists $after $name]} continue
  set name
}]]
puts "ECO: [llength $changed_cells] cells added, resized or moved, $removed_cells removed"

global_route -end_incremental

# -----------------------------------------------------------------------------
# Fill and detailed routing
# -----------------------------------------------------------------------------
# Routing only the changed cells' nets stopped the router with DRT-1231 (a
# pin of an untouched cell without an access point) in both attempts on this
# block, 20 to 40 minutes in, and again after those nets were cleared. A
# fresh global route of the whole block instead moved the bank write-bus
# nets onto longer paths, which broke the slew limit that the repair had
# just met. So after any change every signal wire is cleared and the
# detailed router follows the guides that the database keeps, with those of
# the changed nets from the incremental global route above. Only if that
# fails is the block routed again globally.
filler_placement $::route_fill_cells
global_connect
check_placement -verbose

proc eco_detailed_route {} {
  detailed_route -output_drc $::reports_dir/eco_route_drc.rpt \
    -droute_end_iter $::route_end_iteration -verbose 1
}

if {[llength $changed_cells] == 0 && $removed_cells == 0} {
  puts "ECO: nothing to repair, the routed wiring stands"
} else {
  set cleared 0
  foreach net [[flow_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "ECO: wires of $cleared nets cleared, detailed routing on the kept guides"
  if {[catch eco_detailed_route message]} {
    puts "ECO: detailed routing on the kept guides stopped: $message"
    foreach net [[flow_block] getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "ECO: global routing of the whole block, then detailed routing"
    global_route -congestion_report_file $::reports_dir/eco_congestion.rpt
    eco_detailed_route
  }
  puts "ECO: [detailed_route_num_drvs] violations left by the router"
}
if {![design_is_routed]} {
  error "ECO: nets left unrouted"
}

flow_write_stage 7_eco_route
