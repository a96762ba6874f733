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
# Every cell that is there now is noted with its master and place, and
# every net with its pins, so that only new and resized cells move and
# only nets whose pins changed are routed again.
# A cell's master is noted without its threshold-voltage flavour, since the
# leakage recovery below swaps flavours that share one layout, which needs
# no placement or routing change.
proc eco_master_layout {name} {
  return [regsub {_ASAP7_75t_(SL|L|R)$} $name {_ASAP7_75t}]
}

proc eco_cell_state {} {
  set state [dict create]
  foreach inst [[flow_block] getInsts] {
    set master [eco_master_layout [[$inst getMaster] getName]]
    if {![regexp {^(FILLER|DECAP)} $master]} {
      dict set state [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $state
}

proc eco_net_state {cells} {
  set state [dict create]
  foreach net [[flow_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      set cell [expr {[dict exists $cells $name] ? [dict get $cells $name] : {}}]
      lappend pins [list $name [[$iterm getMTerm] getName] $cell]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

set cells_before [eco_cell_state]
set nets_before [eco_net_state $cells_before]

# The parasitics here are extracted, as sign-off's are. Electrical repair
# keeps a little margin, and hold is repaired to a few ps, so that a later
# rebuild with slightly different wiring does not tip either.
remove_fillers

# -----------------------------------------------------------------------------
# Leakage recovery
# -----------------------------------------------------------------------------
# Logic cells with 60 ps of setup slack at SS move one threshold voltage up,
# as long as no path falls below 30 ps (or the worst slack before, if that
# is lower) and the slew at SS at its output and loads stays under 200 ps,
# against the specification's 320 ps limit (scripts/eco_vt_recover.tcl). It runs ahead of
# the repairs, which then see its slews and slack, and ahead of the incremental
# global route, which would otherwise reroute every net of a swapped cell.
source scripts/eco_vt_recover.tcl
vt_recover 60.0 30.0 200.0 1000

global_route -start_incremental

repair_design -slew_margin $::eco_slew_margin_pct -cap_margin $::eco_cap_margin_pct
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $::eco_hold_margin_ps -setup_margin 0

set locked {}
foreach inst [[flow_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [eco_master_layout [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# -----------------------------------------------------------------------------
# Changed cells and nets
# -----------------------------------------------------------------------------
set cells_after [eco_cell_state]
set nets_after [eco_net_state $cells_after]
set changed_cells {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    lappend changed_cells $name
  }
}
set removed_cells [llength [lmap name [dict keys $cells_before] {
  if {[dict exists $cells_after $name]} continue
  set name
}]]
# The incremental global route drops the wiring of the nets that it
# reroutes, so a net without wiring counts as changed too.
set changed_nets {}
dict for {name pins} $nets_after {
  set net [[flow_block] findNet $name]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins
      || ([$net getWire] eq "NULL" && [llength $pins] > 1)} {
    lappend changed_nets $name
  }
}
puts "ECO: [llength $changed_cells] cells added, resized or moved, $removed_cells removed,\
  [llength $changed_nets] nets changed"

# -----------------------------------------------------------------------------
# Fill and routing of the changed nets
# -----------------------------------------------------------------------------
# Fill goes in first, since decaps placed after routing can break spacing
# to the wires.
filler_placement $::route_fill_cells
global_connect
check_placement -verbose

if {[llength $changed_nets] == 0} {
  puts "ECO: nothing to repair, the routed wiring stands"
  flow_write_stage 7_eco_route
  exit
}

# The detailed router moves neighbouring wires and clock trunks when it
# routes a few nets on a routed database, and clearing every wire instead
# took an hour. So the changed nets are cleared here and routed by
# route_nets.py in a scratch database in which every other net is special
# wiring, and only their wiring comes back.
set cleared 0
foreach name $changed_nets {
  set net [[flow_block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "ECO: wires of $cleared changed nets cleared, [expr {[llength $changed_nets] - $cleared}] had none"

flow_write_stage 7_eco_edit
write_def $::build_dir/7_eco_edit.def
set handle [open $::build_dir/7_eco_nets.txt w]
puts $handle [join $changed_nets \n]
close $handle
set handle [open $::build_dir/7_eco_cells.txt w]
puts $handle [join $changed_cells \n]
close $handle

set ::env(ECO_LEFS) [join [concat [list $::tech_lef] $::cell_lefs $::macro_lefs]]
set ::env(ECO_CELLS) $::build_dir/7_eco_cells.txt
set ::env(ECO_BOTTOM_LAYER) $::min_routing_layer
set ::env(ECO_TOP_LAYER) $::max_routing_layer
set ::env(ECO_ROUND) 1
file delete -force $::build_dir/7_eco_route.odb
set status [catch {exec openroad -python -exit -no_init scripts/route_nets.py $::build_dir/7_eco_edit.def \
  $::build_dir/7_eco_edit.odb $::build_dir/7_eco_nets.txt $::build_dir/7_eco_route.odb \
  >@ stdout 2>@ stderr} message]
if {$status == 0 && [file exists $::build_dir/7_eco_route.odb]} {
  puts "ECO: the changed nets were routed with every other wire held"
  puts "FLOW: wrote $::build_dir/7_eco_route.odb"
  exit
}

# -----------------------------------------------------------------------------
# Fallback: the router on the edited database
# -----------------------------------------------------------------------------
# Where the held routing leaves markers on the changed nets after its
# rounds, the detailed router runs on the edited database itself, on the
# global routes of the changed nets and with every other net's wiring in
# place, and routes the whole block again if that does not finish clean
# (scripts/eco_fallback_route.tcl). The nets whose wiring it moved are
# counted and listed.
file delete -force $::build_dir/7_eco_route.odb
puts "ECO: route_nets.py did not route the changed nets with every other wire held\
  ([string range $message 0 300]); the detailed router runs on the edited database"
source scripts/eco_fallback_route.tcl
eco_fallback_route $::build_dir/7_eco_nets.txt
flow_write_stage 7_eco_route
