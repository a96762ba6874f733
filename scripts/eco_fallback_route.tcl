# =============================================================================
# eco_fallback_route.tcl : the detailed router on the ECO's edited database
# =============================================================================
#
# Sourced by the ECO stage when route_nets.py leaves markers on the changed
# nets after its held rounds. The database in the session is the edited
# one: new and resized cells placed, fill in, the changed nets without
# wiring and with their global routes, every other net's wiring in place.
#
# 1. The detailed router runs on it. On a routed block it can stop with
#    DRT-1231 at a pin of a net that the ECO never touched (no access point
#    left beside the existing wiring). The wiring of each net named so is
#    cleared and the router runs again, up to three times.
# 2. If it still stops, or leaves violations, every signal net's wiring is
#    cleared, the block is routed globally again and the router routes the
#    whole block, as the route stage does.
#
# The nets whose wiring differs from the edited database's, other than the
# changed ones, are listed in reports/eco_moved_nets.txt
# (scripts/compare_wiring.py), and their count is printed.

proc eco_fallback_detailed_route {log} {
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

proc eco_fallback_clear {net_names} {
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

proc eco_fallback_route {nets_file} {
  write_def $::build_dir/7_eco_fallback_before.def
  set routed 0
  set cleared_nets {}
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    lassign [eco_fallback_detailed_route $::reports_dir/eco_route_attempt$attempt.log] status message text
    if {$status == 0} {
      set drc_count [detailed_route_num_drvs]
      puts "ECO: fallback attempt $attempt: the router left $drc_count violations"
      if {$drc_count == 0 && [design_is_routed]} {
        set routed 1
      }
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0} {
      puts "ECO: fallback attempt $attempt: the router stopped: $message"
      break
    }
    set nets {}
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst [[flow_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "ECO: no instance for pin $pin"
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO: no net at pin $pin"
      }
      lappend nets [[$iterm getNet] getName]
    }
    set nets [lsort -unique $nets]
    set cleared_nets [concat $cleared_nets $nets]
    puts "ECO: fallback attempt $attempt: no access point at [llength $pins] pins;\
      wiring of [eco_fallback_clear $nets] nets cleared ([join $nets {, }])"
  }

  if {!$routed} {
    puts "ECO: the router on the edited database did not finish clean; every signal net's wiring\
      is cleared and the whole block is routed again"
    set names {}
    foreach net [[flow_block] getNets] {
      if {![$net isSpecial]} {
        lappend names [$net getName]
      }
    }
    puts "ECO: wiring of [eco_fallback_clear $names] nets cleared"
    global_route -congestion_report_file $::reports_dir/eco_route_congestion.rpt -verbose
    lassign [eco_fallback_detailed_route $::reports_dir/eco_route_whole.log] status message text
    if {$status != 0} {
      error "ECO: the router stopped on the whole block: $message"
    }
    set drc_count [detailed_route_num_drvs]
    puts "ECO: the router left $drc_count violations on the whole block"
    if {$drc_count > 0 || ![design_is_routed]} {
      error "ECO: the whole block's routing left $drc_count violations or unrouted nets"
    }
  }

  write_def $::build_dir/7_eco_fallback_after.def
  exec python3 scripts/compare_wiring.py $::build_dir/7_eco_fallback_before.def \
    $::build_dir/7_eco_fallback_after.def $nets_file \
    $::reports_dir/eco_moved_nets.txt >@ stdout 2>@ stderr
  file delete $::build_dir/7_eco_fallback_before.def $::build_dir/7_eco_fallback_after.def
}
