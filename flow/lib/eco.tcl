# =============================================================================
# eco.tcl : one pass of timing repair and routing on the routed database
# =============================================================================
#
# The ECO stage runs this script in passes (flow/back_end.mk). A pass reads
# a routed database and its extraction (ECO_INPUT: the final stage's for
# the first pass, the last pass's after that), repairs slew, capacitance,
# setup and hold on the extracted parasitics, and, where the repair changed
# any net, routes the whole block again along its global routes. The next
# pass, if any, repairs what that moved on its own extraction. A pass
# writes 7_eco_passN.odb and, in 7_eco_passN.status, one word: clean (no
# cell added or resized, the input's wiring stands) or whole (the whole
# block was routed again). Threshold-voltage repairs and the leakage
# recovery run after the last pass (flow/lib/eco_vt.tcl).

source flow/lib/common.tcl

set eco_pass  [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "6_final"}]
set eco_output 7_eco_pass$eco_pass
set eco_status_file $::build_dir/$eco_output.status
file delete -force $eco_status_file $::build_dir/$eco_output.odb

proc eco_status {word} {
  set handle [open $::eco_status_file w]
  puts $handle $word
  close $handle
  puts "ECO: pass $::eco_pass ends $word"
}

set ::clock_tree_built 1
flow_read_stage $eco_input.odb
source flow/$::design/clock.tcl
source flow/$::design/route.tcl
source flow/$::design/eco.tcl
route_setup

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The input's extraction, read once for each corner. It is written by the
# final stage, or by flow/lib/eco_extract.tcl in a session of its own, since
# extraction drops the router's patches from the database in the session.
foreach corner [dict keys $::corners] {
  read_spef -corner $corner $::build_dir/$eco_input.spef
}
flow_report_timing eco_pass${eco_pass}_start

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Every cell that is there now is noted with its master and place, and
# every net with its pins, so that only new and resized cells move and
# only nets whose pins changed are routed again.
# A cell's master is noted without its threshold-voltage flavour, since
# flavours share one layout, and the repair's threshold-voltage swaps need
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

# The parasitics here are extracted, as sign-off's are. Slew and hold are
# first repaired by threshold-voltage swaps on the same layout, which need
# no routing (scripts/eco_vt_recover.tcl), and what is left by the
# resizer's repairs, whose new and resized cells are then routed. The
# electrical repair keeps a margin from the limits.
source scripts/eco_vt_recover.tcl

# Drivers still over the limit at the lowest threshold voltage take the
# next larger drive of their function, one size at a time, until their net
# is under the limit. On rel16's final database these were two placement
# buffers whose routes the router had lengthened (346 and 335 ps at SLVT),
# and the resizer, which judges new nets by wire load, left one of them.
# A net that no drive mends (a 43-load net at 326 ps with BUFx24) keeps
# its driver.
proc eco_drive_value {drive} {
  if {[string index $drive 0] eq "p"} {
    return [expr {double("0.[string range $drive 1 end]")}]
  }
  return [expr {double($drive)}]
}

proc eco_size_up_slew {limit} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      lappend masters $master
    }
  }
  set sized 0
  set stuck {}
  foreach item [vt_slew_over $limit] {
    lassign $item inst slew
    set name [[$inst getMaster] getName]
    if {[regexp $::vt_exclude $name] || [$inst isDoNotTouch] || [dict exists [vt_clock_cells] [$inst getName]]
        || ![regexp {^(.+)x(p?[0-9]+)(f?)_ASAP7_75t_(SL|L|R)$} $name -> base drive strong vt]} {
      lappend stuck "[$inst getName] ($name, [format %.1f $slew] ps)"
      continue
    }
    set pins [lsort [lmap mterm [[$inst getMaster] getMTerms] {$mterm getName}]]
    set larger {}
    foreach master $masters {
      if {[regexp "^[string map {+ \\+} $base]x(p?\[0-9\]+)f?_ASAP7_75t_${vt}\$" [$master getName] -> other]
          && [eco_drive_value $other] > [eco_drive_value $drive]
          && [lsort [lmap mterm [$master getMTerms] {$mterm getName}]] eq $pins} {
        lappend larger [list [eco_drive_value $other] $master]
      }
    }
    set best [list $slew [$inst getMaster]]
    foreach candidate [lsort -real -index 0 $larger] {
      $inst swapMaster [lindex $candidate 1]
      set now [vt_net_slew [vt_output_pin $inst]]
      if {$now < [lindex $best 0]} {
        set best [list $now [lindex $candidate 1]]
      }
      if {$now <= $limit} {
        break
      }
    }
    if {[lindex $best 0] <= $limit} {
      $inst swapMaster [lindex $best 1]
      incr sized
      puts [format "ECO: %s sized from %s to %s, %.1f to %.1f ps" [$inst getName] $name \
        [[lindex $best 1] getName] $slew [lindex $best 0]]
    } else {
      # a net that no drive mends is left to the resizer, which splits it
      $inst swapMaster [[ord::get_db] findMaster $name]
      lappend stuck "[$inst getName] ($name, [format %.1f [lindex $best 0]] ps at [[lindex $best 1] getName])"
    }
  }
  puts "ECO: $sized drivers sized up for slew, [llength $stuck] left over [format %.0f $limit] ps"
  if {[llength $stuck] > 0} {
    puts "ECO: left: [join [lrange $stuck 0 9] {, }]"
  }
}

# The first pass also moves the clock tree's leaf buffers from SLVT to LVT
# for their power (scripts/eco_vt_recover.tcl), ahead of every repair,
# which then sees their later clocks.
if {$eco_pass == 1 && $::eco_clock_leaves_lvt} {
  vt_clock_leaves
}
vt_repair_slew $::eco_vt_slew_limit_ps
eco_size_up_slew $::eco_vt_slew_limit_ps
vt_repair_hold $::eco_hold_margin_ps $::eco_vt_floor_ps $::eco_vt_hold_slew_ps

remove_fillers

global_route -start_incremental

set slew_margin [expr {$eco_pass == 1 ? $::eco_slew_margin_pct : $::eco_slew_margin_late_pct}]
repair_design -slew_margin $slew_margin -cap_margin $::eco_cap_margin_pct
repair_timing -setup -setup_margin $::eco_setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $::eco_hold_margin_ps -setup_margin $::eco_hold_setup_margin_ps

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
  # Only threshold-voltage swaps, if any: every wire stands, and the fill
  # is in again.
  puts "ECO: nothing for the resizer to repair, the routed wiring stands"
  flow_write_stage $eco_output
  eco_status clean
  exit
}

# The changed nets are cleared, and the whole block is routed again along
# the global routes in the database (scripts/eco_route_whole.tcl).
set cleared 0
foreach name $changed_nets {
  set net [[flow_block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "ECO: wires of $cleared changed nets cleared, [expr {[llength $changed_nets] - $cleared}] had none"

flow_write_stage ${eco_output}_edit
set handle [open $::build_dir/${eco_output}_nets.txt w]
puts $handle [join $changed_nets \n]
close $handle
set handle [open $::build_dir/${eco_output}_cells.txt w]
puts $handle [join $changed_cells \n]
close $handle
file delete -force $::build_dir/$eco_output.odb

# -----------------------------------------------------------------------------
# The whole block routed again
# -----------------------------------------------------------------------------
# The nets whose wiring moved are counted and listed. The next pass, if
# any, repairs on the new wiring's extraction.
source scripts/eco_route_whole.tcl
eco_whole_route $::build_dir/${eco_output}_nets.txt $::reports_dir/${eco_output}_moved_nets.txt
flow_write_stage $eco_output
eco_status whole
