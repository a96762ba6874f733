# =============================================================================
# check_clock_tree.tcl : insertion delay and skew of the fast clock trees
# =============================================================================

# Run with no CLOCK_CHECK_MODE, the script starts one session for each mode
# and corner, as sign-off does, and judges what they print. A session that
# fails, or a figure that is missing, counts as a miss.

source flow/lib/common.tcl

set insertion_limit_ps 350.0
set skew_limit_ps      80.0
set capture_offset_ps  20.0
set check_modes   {func shift capture}
set check_corners {SS TT FF}
set check_clocks  {core_clk pix_clk}

if {[info exists ::env(CLOCK_DB)]} {
  set clock_db $::env(CLOCK_DB)
} else {
  set clock_db $::build_dir/6_final.odb
}
# A SPEF file, or "placement" or "global_route" for an estimate while the
# tree is being built
if {[info exists ::env(CLOCK_PARASITICS)]} {
  set clock_parasitics $::env(CLOCK_PARASITICS)
} else {
  set clock_parasitics $::build_dir/6_final.spef
}
if {[info exists ::env(CLOCK_SDC_DIR)]} {
  set clock_sdc_dir $::env(CLOCK_SDC_DIR)
} else {
  set clock_sdc_dir constraints
}

# =============================================================================
# One mode at one corner
# =============================================================================
# Clock pins reached from a clock port through buffers, inverters, clock
# gates and the controller's mux, each with a flag that says whether the
# path passed the controller's gate, the clock pin of the last gate that
# it passed and whether that gate was the first on the path.
proc clock_sinks {port_name} {
  set sinks {}
  set port_net [[[flow_block] findBTerm $port_name] getNet]
  set queue [list [list [get_nets [$port_net getName]] 0 "" 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net gated gate_pin first
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} {
      continue
    }
    dict set seen $net_name 1
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set pin_name [get_property $pin lib_pin_name]
      if {[[[ord::get_db] findMaster $master] isBlock]} {
        lappend sinks [list $pin $gated macro $gate_pin $first]
      } elseif {[string match ICG* $master]} {
        if {$pin_name eq "CLK"} {
          foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            lappend queue [list [get_nets -of_objects $out] 1 $pin [expr {!$gated}]]
          }
        }
      } elseif {[get_property $pin is_register_clock]} {
        lappend sinks [list $pin $gated register $gate_pin $first]
      } elseif {[llength [get_pins -of_objects $cell -filter "is_register_clock"]] == 0} {
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
          set out_net [get_nets -quiet -of_objects $out]
          if {$out_net ne ""} {
            lappend queue [list $out_net $gated $gate_pin $first]
          }
        }
      }
    }
  }
  return $sinks
}

# arrival as printed, "none" for a pin without a clock
proc arrival_text {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {[get_property $pin clocks] eq "" || $arrival eq "" || abs($arrival) > 1e6} {
    return none
  }
  return [format %.1f $arrival]
}

proc measure_mode {mode corner} {
  global clock_db clock_parasitics clock_sdc_dir check_clocks

  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat [platform_libs $corner] $::macro_libs] {
    read_liberty $lib
  }
  read_db $clock_db
  # An estimate takes the clock wires' layer from the flow's clock plan.
  if {$clock_parasitics in {placement global_route}} {
    source flow/$::design/clock.tcl
    flow_set_rc
    set_wire_rc -clock -layer $::clock_wire_layer
    estimate_parasitics [expr {$clock_parasitics eq "placement" ? "-placement" : "-global_routing"}]
  } else {
    read_spef $clock_parasitics
  }

  set ::clock_tree_built 1
  read_sdc $clock_sdc_dir/$mode.sdc
  # OpenSTA passes no rising edge through a clock gate whose enable or test
  # enable is held at 1. In func the controllers' gates are held so by
  # test_mode, which is released there alone: scan_en still holds both
  # controllers' muxes on the functional clock. In shift the logic's gates
  # are held so by scan_en, and their test enables are set to 0 for the
  # timer instead, with the enable left free, which leaves the same clock
  # to gated-clock arc. Every clock path then runs through the cells and
  # arcs of the mode itself.
  switch $mode {
    func {
      unset_case_analysis [get_ports test_mode]
    }
    shift {
      foreach pin [get_pins -hierarchical */SE] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
          set_case_analysis 0 $pin
        }
      }
    }
  }

  foreach clock $check_clocks {
    set arrivals {}
    set unclocked 0
    set expected 0
    set counts [dict create register 0 macro 0 controller 0]
    set sums   [dict create register 0.0 macro 0.0 controller 0.0]
    set worst_pin ""
    set best_pin ""
    set sinks [clock_sinks $clock]
    foreach sink $sinks {
      lassign $sink pin gated kind
      if {!$gated} {
        set kind controller
      }
      # In shift the functional clock is held, so the controller's own
      # registers have no clock there.
      if {$mode eq "shift" && !$gated} {
        continue
      }
      incr expected
      set arrival [get_property $pin arrival_max_rise]
      if {[get_property $pin clocks] eq "" || $arrival eq "" || abs($arrival) > 1e6} {
        incr unclocked
        continue
      }
      lappend arrivals $arrival
      dict incr counts $kind
      dict set sums $kind [expr {[dict get $sums $kind] + $arrival}]
      if {$worst_pin eq "" || $arrival > $worst} {
        set worst $arrival
        set worst_pin [get_full_name $pin]
      }
      if {$best_pin eq "" || $arrival < $best} {
        set best $arrival
        set best_pin [get_full_name $pin]
      }
    }
    if {[llength $arrivals] == 0} {
      puts "CLOCK_ERROR $clock $mode $corner no clocked sink"
      continue
    }
    set means {}
    foreach kind {register macro controller} {
      set n [dict get $counts $kind]
      lappend means [expr {$n ? [dict get $sums $kind] / $n : 0.0}]
    }
    lassign $means register_mean macro_mean controller_mean

    # Each macro pin with its gate, and each gate's clock pin by class: the
    # controller's gate, a macro's gate or a register group's gate
    set gate_class [dict create]
    set gate_pins [dict create]
    foreach sink $sinks {
      lassign $sink pin gated kind gate_pin first
      if {$gate_pin eq ""} {
        continue
      }
      set gate_name [get_full_name $gate_pin]
      dict set gate_pins $gate_name $gate_pin
      if {$first} {
        dict set gate_class $gate_name controller
      } elseif {$kind eq "macro"} {
        dict set gate_class $gate_name macro
      } elseif {![dict exists $gate_class $gate_name]} {
        dict set gate_class $gate_name register
      }
    }
    set macro_pins 0
    foreach sink $sinks {
      lassign $sink pin gated kind gate_pin
      if {$kind ne "macro" || ($mode eq "shift" && !$gated)} {
        continue
      }
      incr macro_pins
      set gate_name -
      set gate_arrival -
      if {$gate_pin ne "" && [dict get $gate_class [get_full_name $gate_pin]] eq "macro"} {
        set gate_name [get_full_name $gate_pin]
        set gate_arrival [arrival_text $gate_pin]
      }
      puts "CLOCK_MACRO $clock $mode $corner [get_full_name $pin] [arrival_text $pin] $gate_name $gate_arrival"
    }
    dict for {gate_name class} $gate_class {
      puts "CLOCK_GATE $clock $mode $corner $class $gate_name [arrival_text [dict get $gate_pins $gate_name]]"
    }

    puts [format "CLOCK_RESULT %s %s %s sinks %d unclocked %d registers %d macros %d controller %d\
      insertion %.1f earliest %.1f skew %.1f register_mean %.1f macro_mean %.1f controller_mean %.1f\
      macro_pins %d gates %d latest_pin %s earliest_pin %s" \
      $clock $mode $corner $expected $unclocked [dict get $counts register] [dict get $counts macro] \
      [dict get $counts controller] $worst $best [expr {$worst - $best}] \
      $register_mean $macro_mean $controller_mean $macro_pins [dict size $gate_class] $worst_pin $best_pin]
  }
}

if {[info exists ::env(CLOCK_CHECK_MODE)]} {
  measure_mode $::env(CLOCK_CHECK_MODE) $::env(CLOCK_CHECK_CORNER)
  exit 0
}

# =============================================================================
# Every mode and corner
# =============================================================================
if {![file exists $clock_db]} {
  puts "CLOCK MISS database $clock_db not found"
  exit 1
}
foreach mode $check_modes {
  if {![file exists $clock_sdc_dir/$mode.sdc]} {
    puts "CLOCK MISS constraints $clock_sdc_dir/$mode.sdc not found"
    exit 1
  }
}
if {[lsearch {placement global_route} $clock_parasitics] < 0 && ![file exists $clock_parasitics]} {
  puts "CLOCK MISS parasitics $clock_parasitics not found"
  exit 1
}
if {[lsearch {placement global_route} $clock_parasitics] >= 0} {
  puts "CLOCK note: parasitics estimated from $clock_parasitics, not extracted"
}

set log_dir $::reports_dir/clock_tree
file mkdir $log_dir
set jobs {}
foreach mode $check_modes {
  foreach corner $check_corners {
    lappend jobs [list $mode $corner]
  }
}

# Sessions run $::threads at a time, one thread each.
set outputs [dict create]
for {set first 0} {$first < [llength $jobs]} {incr first $::threads} {
  set commands {}
  foreach job [lrange $jobs $first [expr {$first + $::threads - 1}]] {
    lassign $job mode corner
    set log $log_dir/${mode}_$corner.log
    dict set outputs "$mode $corner" $log
    lappend commands "env THREADS=1 CLOCK_CHECK_MODE=$mode CLOCK_CHECK_CORNER=$corner\
      openroad -exit -no_init -threads 1 [info script] > $log 2>&1 &"
  }
  catch {exec bash -c "[join $commands "\n"]\nwait"}
}

set misses 0
set rows {}
set macro_rows {}
set gate_rows {}
foreach mode $check_modes {
  foreach corner $check_corners {
    set log [dict get $outputs "$mode $corner"]
    set file [open $log r]
    set text [read $file]
    close $file
    foreach clock $check_clocks {
      set found [regexp -line "^CLOCK_RESULT $clock $mode $corner (.*)\$" $text -> fields]
      if {!$found} {
        puts "CLOCK MISS $clock $mode $corner: no result, see $log"
        incr misses
        continue
      }
      set figures [dict create {*}$fields]
      lappend rows [list $clock $mode $corner $figures]
      if {[dict get $figures unclocked] > 0} {
        puts "CLOCK MISS $clock $mode $corner: [dict get $figures unclocked] sinks unclocked"
        incr misses
      }

      # every macro pin that the result counts must be listed, with its gate
      set macro_lines [regexp -all -inline -line "^CLOCK_MACRO $clock $mode $corner .*\$" $text]
      if {[llength $macro_lines] != [dict get $figures macro_pins]} {
        puts "CLOCK MISS $clock $mode $corner: [llength $macro_lines] macro pins listed of\
          [dict get $figures macro_pins]"
        incr misses
      }
      foreach line [lsort -dictionary -index 4 $macro_lines] {
        lappend macro_rows [concat [lrange $line 1 end] [dict get $figures register_mean]]
      }
      set gates [dict create]
      foreach line [regexp -all -inline -line "^CLOCK_GATE $clock $mode $corner .*\$" $text] {
        lassign $line tag gate_clock gate_mode gate_corner class pin arrival
        dict lappend gates $class $arrival
      }
      if {[dict size $gates] == 0 || [tcl::mathop::+ {*}[lmap {class arrivals} $gates {llength $arrivals}]] \
          != [dict get $figures gates]} {
        puts "CLOCK MISS $clock $mode $corner: gate clock pins listed differ from [dict get $figures gates]"
        incr misses
      }
      dict for {class arrivals} $gates {
        lappend gate_rows [list $clock $mode $corner $class $arrivals]
      }
    }
    if {[regexp -line {^.*(CLOCK_ERROR|\[ERROR).*$} $text line]} {
      puts "CLOCK MISS $mode $corner: $line"
      incr misses
    }
  }
}

puts ""
puts [format "%-9s %-8s %-6s %6s %6s %10s %10s %8s %9s %9s %9s  %s" \
  clock mode corner sinks macros insert_ps earliest_ps skew_ps reg_mean macro_mean ctrl_mean verdict]
foreach row $rows {
  lassign $row clock mode corner figures
  set insertion [dict get $figures insertion]
  set skew [dict get $figures skew]
  set verdict pass
  if {$insertion >= $insertion_limit_ps || $skew > $skew_limit_ps} {
    set verdict MISS
    incr misses
  }
  puts [format "%-9s %-8s %-6s %6d %6d %10.1f %10.1f %8.1f %9.1f %9.1f %9.1f  %s" \
    $clock $mode $corner [dict get $figures sinks] [dict get $figures macros] $insertion \
    [dict get $figures earliest] $skew [dict get $figures register_mean] \
    [dict get $figures macro_mean] [dict get $figures controller_mean] $verdict]
}
puts ""
foreach row $rows {
  lassign $row clock mode corner figures
  puts "CLOCK $clock $mode $corner latest [dict get $figures latest_pin] earliest [dict get $figures earliest_pin]"
}
puts [format "CLOCK limits: insertion under %.0f ps, skew within %.0f ps" $insertion_limit_ps $skew_limit_ps]

# =============================================================================
# Macro and gate clock pins
# =============================================================================
# Listed, not judged on their own: the macro pins count in the skew and
# insertion above. A pin without a clock is a miss.
puts ""
puts [format "%-9s %-8s %-6s %-26s %9s %9s %9s %8s  %s" \
  clock mode corner macro_pin gate_ps macro_ps reg_mean lead_ps gate]
foreach row $macro_rows {
  lassign $row clock mode corner pin arrival gate gate_arrival register_mean
  if {$arrival eq "none" || $gate_arrival eq "none"} {
    puts "CLOCK MISS $clock $mode $corner: $pin or its gate without a clock"
    incr misses
    continue
  }
  puts [format "%-9s %-8s %-6s %-26s %9s %9.1f %9.1f %8.1f  %s" $clock $mode $corner $pin \
    $gate_arrival $arrival $register_mean [expr {$register_mean - $arrival}] $gate]
}
puts ""
puts [format "%-9s %-8s %-6s %-11s %6s %11s %10s" clock mode corner gate_class gates earliest_ps latest_ps]
foreach row $gate_rows {
  lassign $row clock mode corner class arrivals
  if {"none" in $arrivals} {
    puts "CLOCK MISS $clock $mode $corner: [llength [lsearch -all $arrivals none]] $class gates without a clock"
    incr misses
    continue
  }
  puts [format "%-9s %-8s %-6s %-11s %6d %11.1f %10.1f" $clock $mode $corner $class [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# =============================================================================
# Capture against func
# =============================================================================
# The capture pulses take the cells of the func path, so the insertion delay
# of capture may differ from that of func only within a small offset.
set insertions [dict create]
foreach row $rows {
  lassign $row clock mode corner figures
  dict set insertions "$clock $mode $corner" [dict get $figures insertion]
}
puts ""
puts [format "%-9s %-6s %8s %11s %8s  %s" clock corner func_ps capture_ps diff_ps verdict]
foreach clock $check_clocks {
  foreach corner $check_corners {
    if {![dict exists $insertions "$clock func $corner"] || ![dict exists $insertions "$clock capture $corner"]} {
      puts [format "%-9s %-6s %8s %11s %8s  %s" $clock $corner - - - MISS]
      incr misses
      continue
    }
    set func [dict get $insertions "$clock func $corner"]
    set capture [dict get $insertions "$clock capture $corner"]
    set difference [expr {$capture - $func}]
    set verdict pass
    if {abs($difference) > $capture_offset_ps} {
      set verdict MISS
      incr misses
    }
    puts [format "%-9s %-6s %8.1f %11.1f %+8.1f  %s" $clock $corner $func $capture $difference $verdict]
  }
}
puts [format "CLOCK limit: capture insertion within %.0f ps of func" $capture_offset_ps]

if {$misses > 0} {
  puts "CLOCK FAIL $misses misses"
  exit 1
}
puts "CLOCK PASS"
