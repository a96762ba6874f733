# =============================================================================
# count_hold_buffers.tcl : hold buffers by the pins that they protect
# =============================================================================

# Reads CHECK_DB, a database after the clock tree. The resizer names each
# hold buffer hold<N>. A buffer is put in the kind of the endpoints that it
# reaches, and of the startpoints that reach it, by majority. The endpoint
# classes of the route stage's hold margins follow from the two.

source flow/lib/common.tcl

set check_db $::env(CHECK_DB)
if {![file exists $check_db]} {
  puts "HOLD MISS database $check_db not found"
  exit 1
}
read_lef $::tech_lef
foreach lef [concat $::cell_lefs $::macro_lefs] {
  read_lef $lef
}
read_db $check_db
set block [flow_block]

proc is_hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

# Sequential cells, by the kit's names
proc is_register {master_name} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} $master_name]
}

proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set master_name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    if {[string match fakeram7* $master_name]} {
      return frame_bank
    }
    return strip_buffer
  }
  if {[is_register $master_name]} {
    switch -glob $pin {
      SI      { return scan_in }
      SE      { return scan_enable }
      D       { return register_data }
      default { return register_other }
    }
  }
  return logic
}

# Endpoints reached through the chain of hold buffers and the logic behind
# it, up to eight cells deep
proc hold_endpoints {inst} {
  set endpoints {}
  set queue [list [list $inst 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry current depth
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        set class [endpoint_class $load]
        if {$class ne "logic"} {
          lappend endpoints $class
        } elseif {$depth < 8} {
          lappend queue [list $load_inst [expr {$depth + 1}]]
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend endpoints output_port
      }
    }
  }
  return $endpoints
}

# Startpoints that reach the buffer through the chain of hold buffers and
# the logic ahead of it, up to eight cells deep
proc hold_startpoints {inst} {
  set startpoints {}
  set queue [list [list $inst 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry current depth
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          lappend startpoints port
        }
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set driver_inst [$driver getInst]
        set master [$driver_inst getMaster]
        if {[$master isBlock]} {
          lappend startpoints macro
        } elseif {[is_register [$master getName]]} {
          lappend startpoints register
        } elseif {[string match TIE* [$master getName]]} {
          lappend startpoints tie
        } elseif {$depth < 8} {
          lappend queue [list $driver_inst [expr {$depth + 1}]]
        }
      }
    }
  }
  return $startpoints
}

proc majority {kinds} {
  set tally [dict create]
  foreach kind $kinds {
    dict incr tally $kind
  }
  set best none
  set best_count 0
  dict for {kind count} $tally {
    if {$count > $best_count} {
      set best $kind
      set best_count $count
    }
  }
  return $best
}

# The route stage's classes: a port start wins, then a macro end.
proc endpoint_group {start end} {
  if {$start eq "port"} {
    return port_input
  }
  if {$end in {frame_bank strip_buffer}} {
    return flop_to_macro
  }
  if {$end in {register_data scan_in scan_enable register_other}} {
    return flop_to_flop
  }
  if {$end eq "output_port"} {
    return port_output
  }
  return unknown
}

set classes {frame_bank strip_buffer register_data scan_in scan_enable register_other output_port none}
set groups {flop_to_macro port_input flop_to_flop port_output unknown}
set by_group [dict create]
foreach group $groups {
  dict set by_group $group 0
}
set by_class [dict create]
set by_cell [dict create]
foreach class $classes {
  dict set by_class $class 0
}
set hold_count 0
set cell_count 0
set clock_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cell_count
  if {[string match clkbuf* [$inst getName]]} {
    incr clock_buffers
  }
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr hold_count
  dict incr by_cell $master_name
  set end [majority [hold_endpoints $inst]]
  dict incr by_class $end
  dict incr by_group [endpoint_group [majority [hold_startpoints $inst]] $end]
}

if {$clock_buffers == 0} {
  puts "HOLD MISS $check_db has no clock tree buffers, so it is not after the tree"
  exit 1
}

puts "Hold buffers in $check_db, by the endpoints that they protect"
puts [format "%-16s %8s %8s" class buffers share]
foreach class $classes {
  set count [dict get $by_class $class]
  puts [format "%-16s %8d %7.1f%%" $class $count [expr {$hold_count ? 100.0 * $count / $hold_count : 0.0}]]
}
puts [format "%-16s %8d %7.1f%% of %d cells" total $hold_count \
  [expr {100.0 * $hold_count / $cell_count}] $cell_count]
puts ""
puts "Hold buffers by endpoint class"
puts [format "%-16s %8s %8s" class buffers share]
foreach group $groups {
  set count [dict get $by_group $group]
  puts [format "%-16s %8d %7.1f%%" $group $count [expr {$hold_count ? 100.0 * $count / $hold_count : 0.0}]]
}
puts ""
puts "Hold buffers by cell"
foreach {cell count} [lsort -stride 2 -index 0 [dict get $by_cell]] {
  puts [format "%-26s %8d" $cell $count]
}
foreach class $classes {
  puts "HOLD $class [dict get $by_class $class]"
}
foreach group $groups {
  puts "HOLD class $group [dict get $by_group $group]"
}
puts "HOLD total $hold_count"
