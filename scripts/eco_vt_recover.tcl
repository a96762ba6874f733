# =============================================================================
# eco_vt_recover.tcl : leakage recovery by threshold-voltage swap
# =============================================================================
#
# Sourced by the ECO stage on the routed database with its extracted
# parasitics. A logic cell with setup slack to spare at SS moves to the
# next higher threshold voltage of the same function and size: SLVT to LVT,
# LVT to RVT. The kit's flavours of a cell share one layout (same size and
# pin shapes, which the script compares for each pair before it swaps), so
# the swap needs no placement or routing change. Clock gates, flops, ties,
# fill and macros are excluded by name, and every cell of the clock network
# by tracing: from each clock port through every cell that its nets reach,
# clock gates by their clock pin only, up to the clock pins of registers,
# latches, gates and macros. Slack alone does not keep the tree out: a clock
# buffer's pins carry the slack of the paths that its registers launch and
# capture, and in run rel13b, whose recovery had no tracing, 886 of the
# tree's 915 buffers went from SLVT to LVT, and the own clock-tree check
# failed core_clk at SS (insertion 358.4 ps, skew 87.7 ps).
#
# Cells go in batches, highest slack first. After each batch, the cells of
# this batch on any path below the floor go back, until no path is below
# it; a cell that went back is not tried again. Higher thresholds are
# slower, and no clock cell moves, so hold only gains; a cell whose net's
# slew at SS, at its output or any load, would come near the limit is not
# tried. It runs after the ECO's repair passes, on their last extraction.

set ::vt_next {SL L L R R {}}
set ::vt_exclude {^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG|TIE|FILLER|DECAP|TAP)}

proc vt_split {master_name} {
  if {[regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master_name -> base vt]} {
    return [list $base $vt]
  }
  return {}
}

proc vt_same_layout {first second} {
  if {[$first getWidth] != [$second getWidth] || [$first getHeight] != [$second getHeight]} {
    return 0
  }
  foreach mterm [$first getMTerms] {
    set other [$second findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set others {}
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        lappend others [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $shapes] ne [lsort $others]} {
      return 0
    }
  }
  return [expr {[llength [$first getMTerms]] == [llength [$second getMTerms]]}]
}

# Cells of the clock network, traced from the clock ports
proc vt_clock_network {ports} {
  set block [ord::get_db_block]
  set cells [dict create]
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "VT: no clock port $port to trace"
    }
    lappend queue [$bterm getNet]
  }
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      # registers, latches and macros end the trace; a clock gate passes
      # its clock pin only
      if {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $master_name]} {
        continue
      }
      if {[regexp {^ICG} $master_name] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      dict set cells [$inst getName] $master_name
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $cells
}

# The clock network's cells, traced once a session
proc vt_clock_cells {} {
  if {![info exists ::vt_clock_cells]} {
    set ::vt_clock_cells [vt_clock_network {core_clk pix_clk apb_clk scan_clk}]
    set clock_buffers 0
    dict for {inst_name master_name} $::vt_clock_cells {
      if {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
        incr clock_buffers
      }
    }
    puts "VT: [dict size $::vt_clock_cells] cells on the clock network left alone,\
      $clock_buffers of them buffers and inverters"
    if {$clock_buffers == 0} {
      error "VT: the clock trace found no buffer"
    }
  }
  return $::vt_clock_cells
}

# The master one threshold voltage up (up 1) or down (up 0) from an
# instance's, with the same layout, or "" where there is none or the
# instance may not move: flops, gates, ties, fill, macros, dont-touch cells
# and the clock network.
set ::vt_previous {R L L SL SL {}}
proc vt_neighbour {inst up {exclude ""}} {
  if {$exclude eq ""} {
    set exclude $::vt_exclude
  }
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp $exclude $name] || [$inst isDoNotTouch]
      || [dict exists [vt_clock_cells] [$inst getName]]} {
    return ""
  }
  set split [vt_split $name]
  if {$split eq ""} {
    return ""
  }
  lassign $split base vt
  set next [dict get [expr {$up ? $::vt_next : $::vt_previous}] $vt]
  if {$next eq ""} {
    return ""
  }
  set target [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
  if {$target eq "NULL"} {
    return ""
  }
  set key "$name $up"
  if {![info exists ::vt_layout_memo]} {
    set ::vt_layout_memo [dict create]
  }
  if {![dict exists $::vt_layout_memo $key]} {
    dict set ::vt_layout_memo $key [vt_same_layout $master $target]
  }
  if {![dict get $::vt_layout_memo $key]} {
    return ""
  }
  return $target
}

proc vt_output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [sta::find_pin [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
    }
  }
  return ""
}

# threshold: slack in ps that a cell needs to be tried; floor: the worst
# setup slack in ps that no path may fall below; slew_limit in ps.
proc vt_recover {threshold floor slew_limit batch} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set start_worst [expr {[sta::worst_slack_cmd max] * 1e12}]
  set floor [expr {min($floor, $start_worst - 0.5)}]
  set layout_memo [dict create]
  set clock_cells [vt_clock_cells]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp $::vt_exclude $name] || [$inst isDoNotTouch]
        || [dict exists $clock_cells [$inst getName]]} {
      continue
    }
    set split [vt_split $name]
    if {$split eq ""} {
      continue
    }
    lassign $split base vt
    set next [dict get $::vt_next $vt]
    if {$next eq ""} {
      continue
    }
    set target [$db findMaster ${base}_ASAP7_75t_$next]
    if {$target eq "NULL"} {
      continue
    }
    if {![dict exists $layout_memo $name]} {
      dict set layout_memo $name [vt_same_layout $master $target]
    }
    if {![dict get $layout_memo $name]} {
      continue
    }
    set pin [vt_output_pin $inst]
    if {$pin eq ""} {
      continue
    }
    # Pin properties come in the Liberty's unit, ps; a pin on no data path
    # reads infinite.
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    # The slew at the net's far loads, which a long wire makes larger than
    # at the output
    set slew [get_property $pin slew_max]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL"} {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set slew [expr {max($slew, [get_property $load slew_max])}]
      }
    }
    if {![string is double -strict $slew]} {
      error "VT: no slew at [get_full_name $pin]: $slew"
    }
    if {$slack >= $threshold && $slew < $slew_limit} {
      lappend candidates [list $slack $inst $master $target]
    }
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  puts [format "VT: %d cells with %.0f ps of setup slack or more, worst slack %.1f ps, floor %.1f ps" \
    [llength $candidates] $threshold $start_worst $floor]

  set kept 0
  set reverted 0
  for {set first 0} {$first < [llength $candidates]} {incr first $batch} {
    set swapped [dict create]
    foreach item [lrange $candidates $first [expr {$first + $batch - 1}]] {
      lassign $item slack inst master target
      $inst swapMaster $target
      dict set swapped [string map {\\ ""} [$inst getName]] [list $inst $master]
    }
    for {set round 0} {$round < 20} {incr round} {
      set paths [find_timing_paths -path_delay max -slack_max $floor \
        -group_path_count 10000 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        break
      }
      set back 0
      # A swapped cell slows its own path, the driver of each net that it
      # loads (by its input capacitance), and a cell on the path whose side
      # input it drives (by its slew). The cells on the path, every cell on
      # the path's nets and the drivers of the path cells' other inputs go
      # back.
      # Every path's cells are read before any cell goes back: a swap
      # rebuilds the cell's timing arcs, and a path found before it then
      # points at arcs that are gone (in trial x6 the timer stopped on an
      # assertion when it expanded such a path).
      set names {}
      foreach path $paths {
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          set cell [get_cells -of_objects $pin]
          lappend names [get_full_name $cell]
          foreach cell_pin [get_pins -quiet -of_objects $cell] {
            set net [get_nets -quiet -of_objects $cell_pin]
            if {$net ne "" && $net ne "NULL"} {
              foreach other [get_pins -quiet -of_objects $net] {
                lappend names [get_full_name [get_cells -of_objects $other]]
              }
            }
          }
        }
      }
      foreach inst_name [lsort -unique $names] {
        if {[dict exists $swapped $inst_name]} {
          lassign [dict get $swapped $inst_name] inst master
          $inst swapMaster $master
          dict unset swapped $inst_name
          incr back
        }
      }
      incr reverted $back
      if {$back == 0} {
        # none of this batch's cells is near the paths: the whole batch
        # goes back
        dict for {inst_name item} $swapped {
          lassign $item inst master
          $inst swapMaster $master
          incr reverted
        }
        set swapped [dict create]
        puts "VT: [llength $paths] paths below the floor with no swapped cell near them;\
          the batch went back"
      }
    }
    if {$round == 20} {
      error "VT: paths below the floor after 20 rounds of putting cells back"
    }
    incr kept [dict size $swapped]
    puts [format "VT: batch from %d, %d cells kept in all, %d put back, worst slack %.1f ps" \
      $first $kept $reverted [expr {[sta::worst_slack_cmd max] * 1e12}]]
  }
  set end_worst [expr {[sta::worst_slack_cmd max] * 1e12}]
  puts [format "VT: %d cells swapped to a higher threshold, %d put back, worst slack %.1f ps" \
    $kept $reverted $end_worst]
  if {$end_worst < $floor - 0.05} {
    error "VT: worst slack $end_worst ps is below the floor $floor ps"
  }
  return $kept
}

# =============================================================================
# Repairs by threshold-voltage swap
# =============================================================================
# After the ECO's last routing, slew and hold are repaired on its extraction
# by swaps on the same layout only, so that no wire moves and the
# extraction stays valid: a driver whose net's slew at any corner, at its
# output or a load, is over the limit moves one threshold voltage down
# (stronger), and the cells on a path whose hold slack is under the target
# move one up (slower), unless that takes a path's setup slack under the
# floor, in which case those cells go back.

# Worst slew over the corners at an output pin and its net's loads, in ps
proc vt_net_slew {pin} {
  set slew [get_property $pin slew_max]
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && $net ne "NULL"} {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [expr {max($slew, [get_property $load slew_max])}]
    }
  }
  if {![string is double -strict $slew]} {
    error "VT: no slew at [get_full_name $pin]: $slew"
  }
  return $slew
}

proc vt_slew_over {limit} {
  set over {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(FILLER|DECAP|TAP)} [[$inst getMaster] getName]]} {
      continue
    }
    set pin [vt_output_pin $inst]
    if {$pin eq ""} {
      continue
    }
    set slew [vt_net_slew $pin]
    if {$slew > $limit} {
      lappend over [list $inst $slew]
    }
  }
  return $over
}

# limit: the slew in ps that no pin may exceed after the repair
proc vt_repair_slew {limit} {
  for {set round 1} {$round <= 3} {incr round} {
    set over [vt_slew_over $limit]
    if {[llength $over] == 0} {
      break
    }
    set swapped 0
    set stuck {}
    foreach item $over {
      lassign $item inst slew
      set target [vt_neighbour $inst 0]
      if {$target eq ""} {
        lappend stuck "[$inst getName] ([[$inst getMaster] getName], [format %.1f $slew] ps)"
        continue
      }
      $inst swapMaster $target
      incr swapped
    }
    puts "VT: slew round $round: [llength $over] drivers over [format %.0f $limit] ps,\
      $swapped moved one threshold voltage down"
    if {[llength $stuck] > 0} {
      puts "VT: no lower threshold voltage for [join [lrange $stuck 0 9] {, }]"
    }
    if {$swapped == 0} {
      break
    }
  }
  set over [vt_slew_over $limit]
  puts "VT: [llength $over] drivers left over [format %.0f $limit] ps"
  return [llength $over]
}

# The hold repair leaves the registers alone, as the leakage recovery does:
# in trial x6, swapping a launching flop's master in the session stopped
# the timer on an assertion. A round after which the worst hold slack is
# lower than before it goes back whole.
set ::vt_hold_exclude $::vt_exclude

# The instance of a pin on a path, or "" for a port
proc vt_path_inst {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq "" || $cell eq "NULL"} {
    return ""
  }
  set inst_name [get_full_name $cell]
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {\\ ""} $inst_name]]
  }
  return [expr {$inst eq "NULL" ? "" : $inst}]
}

# target: the hold slack in ps that every path should reach; floor: the
# setup slack in ps that no path may fall below; slew_limit: a cell whose
# net's slew in ps is above it is not slowed.
proc vt_repair_hold {target floor slew_limit} {
  set start_worst [expr {[sta::worst_slack_cmd max] * 1e12}]
  set floor [expr {min($floor, $start_worst - 0.5)}]
  set kept 0
  set reverted 0
  set tried [dict create]
  for {set round 1} {$round <= 8} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max $target \
      -group_path_count 5000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      break
    }
    set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
    # Every path's output pins are read before any cell is swapped, since a
    # swap rebuilds the cell's timing arcs and leaves the paths found
    # before it pointing at arcs that are gone.
    set outputs {}
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          lappend outputs $pin
        }
      }
    }
    set moves {}
    set chosen [dict create]
    foreach pin $outputs {
      set inst [vt_path_inst $pin]
      if {$inst eq ""} {
        continue
      }
      set inst_name [$inst getName]
      if {[dict exists $chosen $inst_name] || [dict exists $tried $inst_name]} {
        continue
      }
      set target_master [vt_neighbour $inst 1 $::vt_hold_exclude]
      if {$target_master eq "" || [vt_net_slew $pin] > $slew_limit} {
        continue
      }
      dict set chosen $inst_name 1
      lappend moves [list $inst $target_master]
    }
    set swapped [dict create]
    foreach move $moves {
      lassign $move inst target_master
      dict set swapped [$inst getName] [list $inst [$inst getMaster]]
      $inst swapMaster $target_master
    }
    if {[dict size $swapped] == 0} {
      break
    }
    # cells of this round on a path under the setup floor go back
    set back 0
    set names {}
    foreach path [find_timing_paths -path_delay max -slack_max $floor \
                    -group_path_count 10000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set inst [vt_path_inst [get_property $point pin]]
        if {$inst ne ""} {
          lappend names [$inst getName]
        }
      }
    }
    foreach inst_name [lsort -unique $names] {
      if {[dict exists $swapped $inst_name]} {
        lassign [dict get $swapped $inst_name] inst master
        $inst swapMaster $master
        dict unset swapped $inst_name
        dict set tried $inst_name 1
        incr back
      }
    }
    set hold_after [expr {[sta::worst_slack_cmd min] * 1e12}]
    if {$hold_after < $hold_before - 0.05} {
      dict for {inst_name item} $swapped {
        lassign $item inst master
        $inst swapMaster $master
        dict set tried $inst_name 1
      }
      puts [format "VT: hold round %d made the worst hold %.1f ps from %.1f ps, and went back" \
        $round $hold_after $hold_before]
      break
    }
    incr kept [dict size $swapped]
    incr reverted $back
    puts [format "VT: hold round %d: %d paths under %.1f ps, %d cells moved up, %d put back for setup,\
      worst hold %.1f ps, worst setup %.1f ps" $round [llength $paths] $target \
      [expr {[dict size $swapped] + $back}] $back \
      [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
  }
  set left [llength [find_timing_paths -path_delay min -slack_max $target \
    -group_path_count 5000 -endpoint_path_count 1]]
  puts [format "VT: hold repair moved %d cells up, %d put back; %d endpoints left under %.1f ps, worst hold %.1f ps" \
    $kept $reverted $left $target [expr {[sta::worst_slack_cmd min] * 1e12}]]
  return $left
}

# =============================================================================
# Clock tree leaves
# =============================================================================
# The buffers and inverters of the clock network that drive only register,
# latch and clock-gate clock pins move from SLVT to LVT, all of them alike,
# so that those sinks' clocks arrive a few ps later and the tree's balance
# stays as built. Leaves that drive a macro's clock pin directly keep SLVT.
# The rest of the tree keeps SLVT: with every tree buffer in LVT, core_clk's
# insertion at SS rose to 358.4 ps on run rel13b. On run rel13's final
# database (trial x6), 493 of the 917 tree buffers are such leaves, and with
# them in LVT core_clk at SS in func went from 323.4 to 327.9 ps of
# insertion and from 54.1 to 56.6 ps of skew; the registers' mean arrival
# rose by 2.9 ps and the macros' by 6.6 ps, since the bank gates' clock
# pins are among the leaves' sinks. Returns the number moved.
proc vt_clock_leaves {} {
  set clock_cells [vt_clock_cells]
  set moved 0
  set block [ord::get_db_block]
  dict for {inst_name master_name} $clock_cells {
    if {![regexp {^(BUF|INV|CKINV)[^_]*_ASAP7_75t_SL$} $master_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    set leaf 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_master [[$load getInst] getMaster]
        if {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)} [$load_master getName]]} {
          continue
        }
        set leaf 0
      }
    }
    if {!$leaf} {
      continue
    }
    set target [[ord::get_db] findMaster [regsub {_SL$} $master_name {_L}]]
    if {$target eq "NULL" || ![vt_same_layout [$inst getMaster] $target]} {
      continue
    }
    $inst swapMaster $target
    incr moved
  }
  puts "VT: $moved clock tree leaf buffers and inverters moved from SLVT to LVT"
  return $moved
}
