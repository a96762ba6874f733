# =============================================================================
# eco_route_whole.tcl : the whole block routed again in the ECO
# =============================================================================
#
# Sourced by the ECO stage when its repairs changed any net. The database in
# the session is the edited one: new and resized cells placed, fill in, the
# changed nets without wiring and with their incremental global routes,
# every other net with its wiring and the route stage's global routes.
# Every signal net's wiring but that of the unchanged clock nets is
# cleared, and the router routes the whole block along those global routes.
#
# The router on the edited database with the other wiring in place was
# tried first in trial x3 and left out: it stopped at a pin with no access
# point (DRT-1231), and once that net was cleared it set out to mend the
# about 900 markers that its check reads among the nets that the route
# stage routed together (1,437 and then 1,035 violations, 15 minutes an
# iteration). Routing only the changed nets with every other net held as
# special wiring left router shorts on M2 between changed and held nets on
# every database it met (runs rel14 to rel16).
#
# The nets whose wiring differs from the edited database's, other than the
# changed ones, are listed in the file that the caller names
# (scripts/compare_wiring.py), and their count is printed.

proc eco_whole_detailed_route {log} {
  file delete -force $log
  set status [catch {
    tee -file $log [list detailed_route -output_drc $::reports_dir/eco_route_drc.rpt \
      -droute_end_iter $::route_end_iteration -verbose 1]
  } message]
  set text ""
  if {[file exists $log]} {
    set handle [open $log r]
    set text [read $handle]
    close $handle
  }
  return [list $status $message $text]
}

proc eco_whole_clear {net_names} {
  set cleared 0
  foreach name $net_names {
    set net [[flow_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

proc eco_whole_route {nets_file moved_file} {
  write_def $::build_dir/eco_whole_before.def
  set routed 0
  if {!$routed} {
    puts "ECO: the wiring of every signal net but the unchanged clock nets is cleared and the whole block is routed again"
    set names {}
    # Unchanged clock nets keep their wiring: routed again, they moved the
    # clock arrivals, and on rel17 hold at FF fell from +10.4 to +2.8 ps on
    # the allocator's table entries behind their clock gates.
    set changed [split [string trim [read [set handle [open $nets_file r]]]] \n]
    close $handle
    set kept 0
    foreach net [[flow_block] getNets] {
      if {[$net isSpecial]} {
        continue
      }
      if {[$net getSigType] eq "CLOCK" && [lsearch -exact $changed [$net getName]] < 0} {
        incr kept
        continue
      }
      lappend names [$net getName]
    }
    puts "ECO: wiring of $kept unchanged clock nets kept"
    puts "ECO: wiring of [eco_whole_clear $names] nets cleared"
    # A new global routing of the whole block (runs rel15 to rel16b) took
    # other paths than the route stage's, and setup from +35.2 to -126.2 ps
    # on rel16b, so the stored routes are kept.
    lassign [eco_whole_detailed_route $::reports_dir/eco_route_whole.log] status message text
    if {$status != 0} {
      error "ECO: the router stopped on the whole block: $message"
    }
    set drc_count [detailed_route_num_drvs]
    puts "ECO: the router left $drc_count violations on the whole block"
    if {$drc_count > 0 || ![design_is_routed]} {
      error "ECO: the whole block's routing left $drc_count violations or unrouted nets"
    }
  }

  write_def $::build_dir/eco_whole_after.def
  exec python3 scripts/compare_wiring.py $::build_dir/eco_whole_before.def \
    $::build_dir/eco_whole_after.def $nets_file \
    $moved_file >@ stdout 2>@ stderr
  file delete $::build_dir/eco_whole_before.def $::build_dir/eco_whole_after.def
}
