# =============================================================================
# scan_reorder.tcl : chain order by clock arrival, after the clock tree
# =============================================================================
#
# The chains are stitched on the global placement in a serpentine order
# (scan_insert.tcl), before any clock tree exists. A chain step from QN to
# the next flop's SI has no logic between, so its hold slack at FF is the
# launching flop's clock-to-output less the SI hold time, the uncertainty
# and the capture clock's lateness over the launch clock. Release 1.3's
# first full run (t4) repaired 1,330 such steps with hold buffers.
#
# The hold check at FF takes the launch clock early and the capture clock
# late, less the common path's pessimism, so a step between flops on two
# clock nets pays for the tree below their common point, besides any skew.
# Once the tree is built, each chain's flops are grouped by the clock net
# at their CLK pin (a leaf buffer, trim buffer or clock gate), the groups
# in the order of their first flop in the stitched chain, and each group's
# flops ordered by clock arrival, latest first. A step within a group then
# shares every clock cell and never captures on a later clock than it
# launches on. A chain keeps its flops, its domain, its ports and its
# length, and may still not end on a synchronizer's first stage.
#
# On run t4's placement, windows of 8 flops ordered by arrival alone took
# the steps with a later capture clock from 3,023 to 751, and the global
# route stage still inserted 1,396 hold buffers on scan-in pins (run t5a).
# Grouping by clock net over whole chains took the steps between two clock
# nets from 4,395 to 969 and those with a later capture clock to 517, for
# 12% more chain wire (18.6 to 20.9 mm); in windows of 32 flops, 1,675 and
# 923.
#
# The chain table and the Tcl list for the scan shift simulation are written
# again in the stage's reports.

# Flops in each ordered window: the longest chain, so whole chains
set ::scan_reorder_window 300

proc scan_reorder_read {path} {
  if {![file exists $path]} {
    error "SCAN REORDER: no chain list $path"
  }
  set chains {}
  set handle [open $path r]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[lindex $line 0] ne "chain" || [llength $line] != 7} {
      close $handle
      error "SCAN REORDER: unread line in $path: $line"
    }
    lappend chains [lrange $line 1 end]
  }
  close $handle
  if {[llength $chains] == 0} {
    error "SCAN REORDER: no chain in $path"
  }
  return $chains
}

proc scan_reorder_distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Launch-to-capture lateness of each step, in ps, and the steps' length.
proc scan_reorder_measure {chain arrival} {
  set late 0
  set lateness 0.0
  set length 0
  set crossing 0
  foreach launch [lrange $chain 0 end-1] capture [lrange $chain 1 end] {
    if {[[$launch findITerm CLK] getNet] ne [[$capture findITerm CLK] getNet]} {
      incr crossing
    }
    set skew [expr {[dict get $arrival $capture] - [dict get $arrival $launch]}]
    if {$skew > 0.0} {
      incr late
      set lateness [expr {$lateness + $skew}]
    }
    incr length [scan_reorder_distance $launch $capture]
  }
  return [list $late $lateness $length $crossing]
}

# Scan loads of a net: SI pins, the chains' output gates and scan_out ports,
# found through buffers that repair inserted.
proc scan_reorder_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [regexp $::scan_cell_pattern $master]} {
      lappend found $iterm
    } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
      lappend found $iterm
    } elseif {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set found [concat $found [scan_reorder_loads $output]]
      }
    }
  }
  return $found
}

# The chains as the netlist has them, from each scan_in port to its
# output gate
proc scan_reorder_trace {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  while 1 {
    set loads [scan_reorder_loads $net]
    if {[llength $loads] != 1} {
      error "SCAN REORDER: chain $index: [llength $loads] scan loads after [llength $chain] flops"
    }
    set iterm [lindex $loads 0]
    set inst [$iterm getInst]
    if {[$inst getName] eq "scan_out_gate_$index"} {
      return [list $chain $iterm]
    }
    if {[lsearch -exact $chain $inst] >= 0 || [llength $chain] > 100000} {
      error "SCAN REORDER: chain $index loops at [scan_name $inst]"
    }
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
  }
}

# A buffer whose output net lost its last load goes, and so on upstream.
proc scan_reorder_sweep {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

proc scan_reorder_by_clock {report_dir window} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set listed [scan_reorder_read $report_dir/scan_chains.tcl]

  # Arrivals of the functional clock, as the clock stage measures them
  set_case_analysis 0 [get_ports scan_en]
  set arrival [dict create]
  set chains {}
  foreach item $listed {
    lassign $item index domain scan_in scan_out inverting names
    lassign [scan_reorder_trace $block $index] chain output
    if {[lsort [lmap inst $chain {scan_name $inst}]] ne [lsort $names]} {
      unset_case_analysis [get_ports scan_en]
      error "SCAN REORDER: chain $index of the netlist holds other flops than the list"
    }
    foreach inst $chain {
      set value [clock_arrival [$inst findITerm CLK]]
      if {$value eq "" || abs($value) > 1e6} {
        unset_case_analysis [get_ports scan_en]
        error "SCAN REORDER: no clock arrival at [scan_name $inst]/CLK"
      }
      dict set arrival $inst $value
    }
    lappend chains [list $index $domain $chain $output]
  }
  unset_case_analysis [get_ports scan_en]

  set rows {}
  set removed 0
  set totals {0 0.0 0 0 0 0.0 0 0}
  foreach item $chains {
    lassign $item index domain chain output
    set ordered {}
    for {set first 0} {$first < [llength $chain]} {incr first $window} {
      # Flops on one clock net (a leaf buffer, trim buffer or gate) stay
      # together, in the order of the net's first flop in the window, and
      # each net's flops go latest clock first.
      set groups [dict create]
      foreach inst [lrange $chain $first [expr {$first + $window - 1}]] {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] \
          [list [dict get $arrival $inst] $inst]
      }
      dict for {net keyed} $groups {
        foreach pair [lsort -real -decreasing -index 0 $keyed] {
          lappend ordered [lindex $pair 1]
        }
      }
    }
    set ordered [scan_fix_chain_end $ordered]
    if {[lsort $ordered] ne [lsort $chain]} {
      error "SCAN REORDER: chain $index lost or gained flops"
    }

    set before [scan_reorder_measure $chain $arrival]
    set after [scan_reorder_measure $ordered $arrival]
    set totals [lmap total $totals value [concat $before $after] {expr {$total + $value}}]

    # Stitch again: the first SI keeps the scan_in port's net, each other SI
    # takes the previous flop's QN, and the output gate the last one's. A
    # buffer left with no load is removed.
    set previous [[[lindex $chain 0] findITerm SI] getNet]
    set old_nets {}
    foreach inst $ordered {
      set si [$inst findITerm SI]
      lappend old_nets [$si getNet]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    lappend old_nets [$output getNet]
    $output disconnect
    $output connect $previous
    foreach net $old_nets {
      incr removed [scan_reorder_sweep $net]
    }
    lassign [scan_reorder_trace $block $index] traced
    if {$traced ne $ordered} {
      error "SCAN REORDER: chain $index does not trace in its new order"
    }
    lappend rows [list $index $domain $ordered]
  }

  lassign $totals late_before lateness_before length_before crossing_before \
    late_after lateness_after length_after crossing_after
  puts [format "SCAN REORDER: windows of %d flops; steps between two clock nets %d -> %d,\
    steps with a later capture clock %d -> %d (sum %.0f -> %.0f ps), chain step length %.0f -> %.0f um,\
    %d buffers left without load removed" $window $crossing_before $crossing_after \
    $late_before $late_after $lateness_before $lateness_after \
    [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}] $removed]
  scan_write_reports $report_dir $rows
  return [list $late_before $late_after]
}
