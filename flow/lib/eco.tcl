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
# only new and resized cells move, and only their nets are routed again.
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

# The parasitics here are extracted, as sign-off's are, so the ECO repairs
# only what misses a limit, with a hold margin of 2 ps. Every change costs
# another pass of the detailed router over the whole block.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 2 -setup_margin 0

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

# Only the nets on a changed cell are routed again.
set changed_nets [dict create]
foreach name $changed_cells {
  foreach iterm [[[flow_block] findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: wires of [dict size $changed_nets] nets cleared"
global_route -end_incremental

# -----------------------------------------------------------------------------
# Fill and detailed routing
# -----------------------------------------------------------------------------
filler_placement $::route_fill_cells
global_connect
check_placement -verbose

# Each round's messages are kept, because a stopped router names the pin
# only in its log.
proc eco_detailed_route {} {
  tee -file $::reports_dir/eco_route_round.log [list detailed_route \
    -output_drc $::reports_dir/eco_route_drc.rpt \
    -droute_end_iter $::route_end_iteration -verbose 1]
}

proc eco_clear_all_wires {} {
  foreach net [[flow_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# The router can stop with DRT-1231 on a pin of an untouched cell beside a
# new one, once it rips up that cell's net. The net named in the message
# loses its wire too and the router runs again, up to three times; after
# that every signal wire is cleared and the block is routed again from the
# guides.
if {[llength $changed_cells] == 0 && $removed_cells == 0} {
  puts "ECO: nothing to repair, the routed wiring stands"
} else {
  set routed 0
  for {set round 0} {$round < 3 && !$routed} {incr round} {
    if {![catch {eco_detailed_route} message]} {
      set routed 1
      break
    }
    puts "ECO: detailed routing stopped: $message"
    set log_file [open $::reports_dir/eco_route_round.log r]
    set log [read $log_file]
    close $log_file
    if {![regexp {Pin (\S+)/(\S+) does not have access point} $log -> inst_name pin_name]} {
      break
    }
    set inst [[flow_block] findInst [string map {\\ ""} $inst_name]]
    if {$inst eq "NULL"} {
      set inst [[flow_block] findInst $inst_name]
    }
    if {$inst eq "NULL"} {
      break
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "ECO: wire of [$net getName] cleared"
      }
    }
  }
  if {!$routed} {
    puts "ECO: routing every net again from the guides"
    eco_clear_all_wires
    eco_detailed_route
  }
}
if {[llength $changed_cells] > 0 || $removed_cells > 0} {
  puts "ECO: [detailed_route_num_drvs] violations left by the router"
}
if {![design_is_routed]} {
  error "ECO: nets left unrouted"
}

flow_write_stage 7_eco_route
