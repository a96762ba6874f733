# =============================================================================
# clock.tcl : strahan_fsc clock-tree plan and hooks
# =============================================================================

# =============================================================================
# Domains
# =============================================================================
# clock port, controller, macro clock pins hung early on the register tree
# A macro pin may sit behind a clock gate of its own. The gate is found by
# its master and takes the place of the first repeater on the macro's branch.
set ::clock_domains {
  core_clk u_occ_core {u_frame_bank_*.u_mem/clk u_strip_buffer_*.u_mem/rclk}
  pix_clk  u_occ_pix  {u_strip_buffer_*.u_mem/wclk}
}

# =============================================================================
# Tree
# =============================================================================
# SLVT on the whole clock path. The platform estimates clock wires at
# 51 ohm/um, while M5 to M7, which carry the tree, have 12 to 19.
set ::clock_buffers      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set ::clock_root_buffer  BUFx16f_ASAP7_75t_SL
set ::clock_gate_cell    ICGx4_ASAP7_75t_SL
set ::clock_port_buffer  BUFx4_ASAP7_75t_SL
set ::clock_trunk_buffer BUFx16f_ASAP7_75t_SL
set ::clock_wire_layer   M5
set ::clock_layers       M5-M7

# Most of the inferred gates hold 10 to 12 registers within 30 um.
set ::clock_gate_direct_sinks 16

# Leaf groups this much earlier than most registers get one more buffer.
set ::clock_trim_window_ps 30.0

# The macros' inputs need 50 ps of hold, and the write paths into them have
# the slack to give that much up, so they are clocked early, but never more
# than clock_macro_spread_ps before the latest register once routed. The
# target is set from the latest register before they are hung, and allows
# for two shifts measured on the routed block (run c2, SS): hanging them and
# the controller branch loads the tree and moves the latest register about
# 10 ps later (328.4 to 337.9 ps), and once routed the macro branches come
# out 12 ps earlier against it than the tree's estimate (bank 6 from 277.0
# to 253.6 ps, the latest register from 337.9 to 326.7 ps). Without these
# allowances a bound of 50 ps gave 73.1 ps of skew against the 80 ps limit.
set ::clock_macro_lead_ps   50.0
set ::clock_macro_spread_ps 50.0
set ::clock_hang_load_ps    10.0
set ::clock_macro_routed_ps 12.0

# The stage fails when a macro clock pin, or its gate's clock pin, arrives
# later than this at SS after repair.
set ::clock_macro_limit_ps  330.0

# A macro's branch starts with a buffer of the smallest input load. Ten
# branches that started with the large one loaded the tree nets they hang on
# enough to slow every register by 30 ps. BUFx4 has the load of BUFx2, and
# a BUFx2 tap left 51 ps of slew at TT on the clock pin of a macro's gate.
set ::clock_macro_tap       BUFx4_ASAP7_75t_SL
set ::clock_macro_buffer    BUFx12f_ASAP7_75t_SL
set ::clock_macro_delay     BUFx4_ASAP7_75t_SL
set ::clock_delay_buffer    BUFx2_ASAP7_75t_SL

proc clock_tree_args {} {
  return [list -buf_list $::clock_buffers -root_buf $::clock_root_buffer \
    -sink_clustering_enable -macro_clustering_size 16 -macro_clustering_max_diameter 40 \
    -apply_ndr none -repair_clock_nets -dont_use_dummy_load -no_insertion_delay]
}

# =============================================================================
# Helpers
# =============================================================================
proc clock_inst {name} {
  set inst [[flow_block] findInst $name]
  if {$inst eq "NULL"} {
    error "CLOCK: no instance $name"
  }
  return $inst
}

proc clock_iterm {pin_name} {
  set slash [string last / $pin_name]
  set inst [clock_inst [string range $pin_name 0 [expr {$slash - 1}]]]
  return [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
}

proc clock_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_arrival {iterm} {
  return [get_property [sta::find_pin [clock_pin_name $iterm]] arrival_max_rise]
}

proc clock_mean {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [clock_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc clock_is_register {master_name} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master_name]
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Nets and register clock pins below a net, through buffers and, when
# asked, clock gates. Returns {nets registers}.
proc clock_fanout {net through_gates} {
  set nets {}
  set registers {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    lappend nets $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set gate [expr {[string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "CLK"}]
      if {[clock_is_register $master_name]} {
        lappend registers $iterm
      } elseif {[string match BUF* $master_name] || ($through_gates && $gate)} {
        set next [[clock_output $inst] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
  }
  return [list $nets $registers]
}

# The clock gate that drives a pin through buffers only, or NULL
proc clock_driving_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      return $inst
    }
    if {![string match BUF* $master_name]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc clock_new_buffer {master_name name x y input_net} {
  set block [flow_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# =============================================================================
# Before the tree
# =============================================================================
# The tree builder gives macros a tree of their own, balanced only roughly
# against the registers, so their clock pins come off first. The
# controllers' registers come off the free-running port net as well, since
# the builder would balance them against the gated domain by its own guess.
# A gated macro's gate comes off with it and keeps only its output net.
proc clock_pre_tree {} {
  set ::clock_held_macros [dict create]
  set ::clock_held_registers [dict create]
  set ::clock_macro_gates [dict create]
  foreach {clock controller macro_pins} $::clock_domains {
    set macros {}
    set held {}
    foreach pattern $macro_pins {
      foreach pin [get_pins $pattern] {
        set iterm [clock_iterm [get_full_name $pin]]
        lappend macros $iterm
        lappend held $iterm
        set gate [clock_driving_gate $iterm]
        if {$gate ne "NULL"} {
          if {[[$iterm getNet] getFirstOutput] ne [$gate findITerm GCLK]} {
            error "CLOCK: buffers between [$gate getName] and [clock_pin_name $iterm]"
          }
          dict set ::clock_macro_gates [clock_pin_name $iterm] $gate
          lappend held [$gate findITerm CLK]
        }
      }
    }
    set registers {}
    set port_net [[[flow_block] findBTerm $clock] getNet]
    foreach iterm [$port_net getITerms] {
      if {[clock_is_register [[[$iterm getInst] getMaster] getName]]} {
        lappend registers $iterm
      }
    }
    foreach iterm [concat $held $registers] {
      $iterm disconnect
    }
    dict set ::clock_held_macros $clock $macros
    dict set ::clock_held_registers $clock $registers
    puts "CLOCK: $clock, [llength $macros] macro and [llength $registers] controller clock pins held off the tree,\
      [expr {[llength $held] - [llength $macros]}] macro gates with them"
  }

  # Each clock port gets its buffer beside the pin, and each controller a
  # trunk buffer beside its mux, which drives the wire down to the root of
  # the tree at the centre of the sinks. The controllers' cells and these
  # buffers are fixed, since the tree builder otherwise pulls the mux
  # towards the sinks and leaves the gate to drive the trunk.
  set core [[flow_block] getCoreArea]
  set fixed {}
  foreach clock {core_clk pix_clk apb_clk scan_clk} {
    set port_net [[[flow_block] findBTerm $clock] getNet]
    set box [[[flow_block] findBTerm $clock] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {min([$box yMin], [$core yMax] - [flow_dbu $::row_height])}]
    set loads [$port_net getITerms]
    set buffer [clock_new_buffer $::clock_port_buffer clock_port_$clock $x $y $port_net]
    set output_net [[$buffer findITerm Y] getNet]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output_net
    }
    lappend fixed $buffer
  }
  foreach {clock controller macro_pins} $::clock_domains {
    set mux [clock_inst $controller.u_mux.u_mux]
    set mux_net [[clock_output $mux] getNet]
    set loads [$mux_net getITerms]
    lassign [$mux getLocation] x y
    set buffer [clock_new_buffer $::clock_trunk_buffer clock_trunk_$clock $x $y $mux_net]
    set trunk_net [[$buffer findITerm Y] getNet]
    foreach iterm $loads {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $trunk_net
      }
    }
    lappend fixed $buffer $mux [clock_inst $controller.u_mux.u_sel_inv] \
      [clock_inst $controller.u_gate.u_icg]
  }

  # Register clock gates, inferred (RVT) or instantiated, may clock up to
  # 257 registers. Each becomes an SLVT gate that drives its registers
  # without a tree, and a gate with more than clock_gate_direct_sinks of
  # them is cloned, one clone for each group of registers that lie together.
  # Every gated branch is then one gate deep, and the tree above sees the
  # gates as sinks. Macro gates take the same cell, whose clock pin has the
  # load of the smaller ones.
  set gate_master [[ord::get_db] findMaster $::clock_gate_cell]
  set macro_gates [lmap gate [dict values $::clock_macro_gates] {$gate getName}]
  set controllers [lmap {clock controller macro_pins} $::clock_domains {set controller}]
  set gates {}
  foreach inst [[flow_block] getInsts] {
    set name [$inst getName]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {[lsearch -exact $macro_gates $name] >= 0} {
      $inst swapMaster $gate_master
    } elseif {[lsearch -exact $controllers [lindex [split $name .] 0]] < 0} {
      lappend gates $inst
    }
  }
  set clones 0
  set direct {}
  foreach gate $gates {
    $gate swapMaster $gate_master
    set net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      error "CLOCK: clock gate [$gate getName] drives nothing"
    }
    set groups [clock_split $loads $::clock_gate_direct_sinks]
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set clone $gate
        set clone_net $net
      } else {
        set clone [odb::dbInst_create [flow_block] $gate_master [$gate getName]_clone_$index]
        set clone_net [odb::dbNet_create [flow_block] [$net getName]_clone_$index]
        $clone_net setSigType CLOCK
        foreach pin {CLK ENA SE} {
          [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$clone findITerm GCLK] connect $clone_net
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $clone_net
        }
        incr clones
      }
      lassign [clock_centre $group] x y
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      lappend direct [sta::find_net [$clone_net getName]]
      incr index
    }
  }
  # scan_clk's port buffer drives the three muxes beside it without a tree.
  lappend direct [sta::find_net [[[[clock_inst clock_port_scan_clk] findITerm Y] getNet] getName]]

  detailed_placement
  foreach cell $fixed {
    $cell setPlacementStatus FIRM
  }
  # The nets go by object: by name, get_nets reads the escaped brackets of
  # the RTL gates' nets (g_entry\[0\]) as a pattern and skips none of them.
  set_cts_config -skip_nets $direct
  puts "CLOCK: [llength $gates] register and [llength $macro_gates] macro clock gates set to\
    $::clock_gate_cell, $clones clones added, [llength $direct] gates drive their registers without a tree"
}

proc clock_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  set n [llength $iterms]
  return [list [expr {$x / $n}] [expr {$y / $n}]]
}

# Halves a set of pins across its longer side until no part holds more
# than the limit.
proc clock_split {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lappend points [list $iterm {*}[[$iterm getInst] getLocation]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [clock_split [lrange $sorted $half end] $limit]]
}

# =============================================================================
# After the tree
# =============================================================================
# New clock cells are legalized before each measurement, since the moves
# of the detailed placer shift arrivals by tens of ps.
proc clock_settle {} {
  detailed_placement
  estimate_parasitics -placement
}

proc clock_post_tree {} {
  set ::clock_tree_built 1
  flow_read_sdc
  clock_settle
  # Held while measuring, so that arrivals are the functional clock's and
  # not scan_clk's through the muxes.
  set_case_analysis 0 [get_ports scan_en]

  foreach {clock controller macro_pins} $::clock_domains {
    set mux_net [[clock_output [clock_inst $controller.u_mux.u_mux]] getNet]
    clock_lift_gates $clock $mux_net
    clock_trim_skew $clock $mux_net
    lassign [clock_fanout $mux_net 1] nets registers
    set mean [clock_mean $registers]
    set latest [tcl::mathfunc::max {*}[lmap iterm $registers {clock_arrival $iterm}]]
    puts [format "CLOCK: %s, %d registers below the controller, mean arrival %.1f ps, latest %.1f" \
      $clock [llength $registers] $mean $latest]
    set target [expr {max($mean - $::clock_macro_lead_ps, \
      $latest + $::clock_hang_load_ps + $::clock_macro_routed_ps - $::clock_macro_spread_ps)}]
    clock_hang_macros $clock $mux_net $target
    clock_build_controller_branch $clock $controller $mean

    set arrivals [lmap iterm $registers {clock_arrival $iterm}]
    set macro_arrivals [lmap iterm [dict get $::clock_held_macros $clock] {clock_arrival $iterm}]
    puts [format "CLOCK: %s built, registers %.1f to %.1f ps (mean %.1f), macros %.1f to %.1f ps" \
      $clock [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [clock_mean $registers] [tcl::mathfunc::min {*}$macro_arrivals] \
      [tcl::mathfunc::max {*}$macro_arrivals]]
  }

  clock_split_spread_leaves [[clock_output [clock_inst u_apb_clock_mux.u_mux]] getNet]

  unset_case_analysis [get_ports scan_en]
  clock_settle
}

# apb_clk's tree is small, and the builder left leaves that span the core,
# from the APB registers at the south edge to the reset synchronizers near
# the north band, at 120 ps of slew. A leaf wider than 40 um is split by
# place, and each part gets a buffer of its own. apb_clk has no insertion
# or skew target.
proc clock_split_spread_leaves {root_net} {
  lassign [clock_fanout $root_net 1] nets registers
  set split 0
  foreach net $nets {
    set loads {}
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        if {[clock_is_register [[[$iterm getInst] getMaster] getName]]} {
          set leaf 1
        }
      }
    }
    if {!$leaf || [llength $loads] < 2 || [clock_span $loads] <= 40.0} {
      continue
    }
    set index 0
    foreach group [clock_split_by_span $loads 40.0] {
      lassign [clock_centre $group] x y
      set buffer [clock_new_buffer BUFx4_ASAP7_75t_SL clock_split_${split}_$index $x $y $net]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect [[$buffer findITerm Y] getNet]
      }
      incr index
    }
    incr split
  }
  puts "CLOCK: $split spread leaves of [$root_net getName] split"
}

# half perimeter in um of the cells that hold a set of pins
proc clock_span {iterms} {
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  return [flow_um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc clock_split_by_span {iterms limit} {
  if {[llength $iterms] < 2 || [clock_span $iterms] <= $limit} {
    return [list $iterms]
  }
  set halves [clock_split $iterms [expr {([llength $iterms] + 1) / 2}]]
  set groups {}
  foreach half $halves {
    lappend groups {*}[clock_split_by_span $half $limit]
  }
  return $groups
}

# A register gate's clock-to-output stage (the gate driving up to
# clock_gate_direct_sinks registers directly) is slower than a leaf buffer,
# so the builder, which sees the gate's clock pin as one more sink, leaves
# the gated registers the latest of the domain. Each gate whose registers
# arrive more than clock_gate_lift_ps after the ungated registers' median
# is moved to the input of the leaf buffer that drives it, one stage up the
# tree, for up to two rounds. A leaf buffer left without loads is removed.
set ::clock_gate_lift_ps 10.0

proc clock_lift_gates {clock mux_net} {
  set macro_gates [lmap gate [dict values $::clock_macro_gates] {$gate getName}]
  set lifted 0
  for {set round 0} {$round < 2} {incr round} {
    lassign [clock_fanout $mux_net 1] nets registers
    set free {}
    set by_gate [dict create]
    foreach iterm $registers {
      set gate [clock_driving_gate $iterm]
      if {$gate eq "NULL"} {
        lappend free [clock_arrival $iterm]
      } else {
        dict lappend by_gate [$gate getName] $iterm
      }
    }
    set free [lsort -real $free]
    set median [lindex $free [expr {[llength $free] / 2}]]
    set count 0
    dict for {name iterms} $by_gate {
      if {[lsearch -exact $macro_gates $name] >= 0 || [clock_mean $iterms] <= $median + $::clock_gate_lift_ps} {
        continue
      }
      set gate [clock_inst $name]
      set clock_pin [$gate findITerm CLK]
      set leaf_net [$clock_pin getNet]
      set driver [$leaf_net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set buffer [$driver getInst]
      set upper_net [[$buffer findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $upper_net
      set loads 0
      foreach iterm [$leaf_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $leaf_net
      }
      incr count
    }
    puts [format "CLOCK: %s gate lift round %d, free registers' median %.1f ps, %d gates lifted" \
      $clock $round $median $count]
    incr lifted $count
    if {$count == 0} {
      break
    }
    clock_settle
  }
}

# The builder balances the gated branches against the free ones only
# roughly. Each group of registers on one leaf net that arrives more than
# the window before the 95th percentile of all registers gets one more
# buffer ahead of it, for up to two rounds.
proc clock_trim_skew {clock mux_net} {
  set inserted 0
  for {set round 0} {$round < 2} {incr round} {
    lassign [clock_fanout $mux_net 1] nets registers
    set groups [dict create]
    set arrivals {}
    foreach iterm $registers {
      dict lappend groups [[$iterm getNet] getName] $iterm
      lappend arrivals [clock_arrival $iterm]
    }
    set arrivals [lsort -real $arrivals]
    set latest [lindex $arrivals [expr {int(0.95 * [llength $arrivals])}]]
    set count 0
    dict for {net_name iterms} $groups {
      if {[clock_mean $iterms] >= $latest - $::clock_trim_window_ps} {
        continue
      }
      set x 0
      set y 0
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] ix iy
        incr x $ix
        incr y $iy
      }
      set n [llength $iterms]
      set master [expr {$n <= 12 ? "BUFx4_ASAP7_75t_SL" : "BUFx8_ASAP7_75t_SL"}]
      set buffer [clock_new_buffer $master clock_trim_${clock}_$inserted \
        [expr {$x / $n}] [expr {$y / $n}] [[flow_block] findNet $net_name]]
      set output_net [[$buffer findITerm Y] getNet]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output_net
      }
      incr count
      incr inserted
    }
    puts [format "CLOCK: %s trim round %d, latest %.1f ps, %d leaf groups delayed" \
      $clock $round $latest $count]
    if {$count == 0} {
      break
    }
    clock_settle
  }
}

# Each macro clock pin gets a branch of its own from the free-running tree.
# It starts with a small tap buffer at the load pin of a tree net, runs to
# the macro in buffers at most 40 um apart, the last beside the macro, and
# is then lengthened one buffer at a time while it arrives more than half a
# delay buffer (22 ps at SS) before the target.
#
# A macro's own clock gate takes the place of the first repeater after the
# tap. The gate's clock pin has four times the load of the tap buffer, and
# gates hung straight on the trunk nets slowed every register by 14 ps. A
# gated branch has at least three stages, so that the macro's 25 fF clock
# pin is still driven by a large buffer.
#
# The delay buffers go ahead of the last buffer, not at the macro pin, where
# a small buffer added 50 ps at once.
proc clock_branch_stages {distance gated} {
  set stages [expr {1 + int(ceil([flow_um $distance] / 40.0))}]
  return [expr {$gated ? max(3, $stages) : $stages}]
}

proc clock_hang_macros {clock mux_net target} {
  lassign [clock_fanout $mux_net 0] nets registers
  set points {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lassign [$load getAvgXY] found x y
        lappend points [list $net $x $y [clock_arrival $load]]
      }
    }
  }
  # The branch's estimate is the point's arrival and 30 ps for each stage.
  # The nearest point whose estimate lies 10 ps or more before the target
  # is taken, or, where none does (pix_clk's tree is shallow), the point
  # with the earliest estimate.
  set macros {}
  set index 0
  foreach iterm [dict get $::clock_held_macros $clock] {
    set pin_name [clock_pin_name $iterm]
    set gated [dict exists $::clock_macro_gates $pin_name]
    lassign [$iterm getAvgXY] found x y
    set best_distance 1e30
    set best_estimate 1e30
    foreach point $points {
      lassign $point net px py arrival
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      set estimate [expr {$arrival + 30.0 * [clock_branch_stages $distance $gated]}]
      if {$estimate <= $target - 10.0} {
        if {$best_estimate > $target - 10.0 || $distance < $best_distance} {
          set best_distance $distance
          set best_estimate $estimate
          set start $point
        }
      } elseif {$best_estimate > $target - 10.0 && $estimate < $best_estimate} {
        set best_distance $distance
        set best_estimate $estimate
        set start $point
      }
    }

    lassign $start net px py arrival
    set stages [clock_branch_stages $best_distance $gated]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set bx [expr {round($px + ($x - $px) * double($stage) / ($stages - 1))}]
      set by [expr {round($py + ($y - $py) * double($stage) / ($stages - 1))}]
      if {$stage == 1 && $gated} {
        set gate [dict get $::clock_macro_gates $pin_name]
        [$gate findITerm CLK] connect $net
        $gate setLocation $bx $by
        $gate setPlacementStatus PLACED
        set net [[$gate findITerm GCLK] getNet]
        continue
      }
      set master [expr {$stage == 0 ? $::clock_macro_tap : $::clock_macro_buffer}]
      set buffer [clock_new_buffer $master clock_macro_${clock}_${index}_$stage $bx $by $net]
      set net [[$buffer findITerm Y] getNet]
    }
    $iterm connect $net
    lappend macros [list $iterm $stages $index]
    incr index
  }
  clock_settle

  set delays [dict create]
  for {set round 0} {$round < 10} {incr round} {
    set added 0
    foreach macro $macros {
      lassign $macro iterm stages index
      if {[clock_arrival $iterm] >= $target - 11.0} {
        continue
      }
      set last [[[$iterm getNet] getFirstOutput] getInst]
      set input [$last findITerm A]
      lassign [$last getLocation] x y
      set buffer [clock_new_buffer $::clock_macro_delay clock_macro_${clock}_${index}_d$round \
        $x $y [$input getNet]]
      $input disconnect
      $input connect [[$buffer findITerm Y] getNet]
      dict incr delays $index
      incr added
    }
    if {$added == 0} {
      break
    }
    clock_settle
  }

  foreach macro $macros {
    lassign $macro iterm stages index
    set pin_name [clock_pin_name $iterm]
    set gate_arrival ""
    if {[dict exists $::clock_macro_gates $pin_name]} {
      set gate_arrival [format "gate %6.1f ps, " \
        [clock_arrival [[dict get $::clock_macro_gates $pin_name] findITerm CLK]]]
    }
    set added [expr {[dict exists $delays $index] ? [dict get $delays $index] : 0}]
    puts [format "CLOCK: %-28s %s%6.1f ps, target %6.1f, %d stages and %d delay buffers" \
      $pin_name $gate_arrival [clock_arrival $iterm] $target $stages $added]
  }
}

# The controller's registers hang on a chain of buffers from the net that
# feeds its clock gate, long enough to bring them to the domain's mean
# arrival. The chain is SLVT like the tree, so it follows the tree across
# corners. The first two stages give the delay of one, and the rest are
# added at once, then trimmed.
proc clock_build_controller_branch {clock controller target} {
  set gate [clock_inst $controller.u_gate.u_icg]
  set tap_net [[$gate findITerm CLK] getNet]
  set registers [dict get $::clock_held_registers $clock]
  lassign [[lindex $registers 0] getAvgXY] found x y
  set prefix [string map {. _} $controller]_clock_delay

  set chain {}
  set input_net $tap_net
  set reached {}
  set stages 2
  while {1} {
    while {[llength $chain] < $stages} {
      set buffer [clock_new_buffer $::clock_delay_buffer ${prefix}_[llength $chain] $x $y $input_net]
      set input_net [[$buffer findITerm Y] getNet]
      lappend chain $buffer
    }
    while {[llength $chain] > $stages} {
      set last [lindex $chain end]
      set chain [lrange $chain 0 end-1]
      set input_net [[[lindex $chain end] findITerm Y] getNet]
      set last_net [[$last findITerm Y] getNet]
      odb::dbInst_destroy $last
      odb::dbNet_destroy $last_net
    }
    foreach iterm $registers {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $input_net
    }
    clock_settle
    lappend reached [clock_mean $registers]
    if {[llength $reached] == 1} {
      set stages 3
      continue
    }
    if {[llength $reached] == 2} {
      set stage_delay [expr {[lindex $reached 1] - [lindex $reached 0]}]
      set stages [expr {3 + max(0, round(($target - [lindex $reached 1]) / $stage_delay))}]
      continue
    }
    break
  }
  puts [format "CLOCK: %s controller registers at %.1f ps after %d buffers of %.1f ps, target %.1f" \
    $clock [lindex $reached end] [llength $chain] $stage_delay $target]
}

# =============================================================================
# Stage results
# =============================================================================
# Gates by class: the controllers' own, those of macros and those of
# register groups.
proc clock_gate_classes {} {
  set controllers [lmap {clock controller macro_pins} $::clock_domains {set controller}]
  set macro_gates {}
  foreach {clock controller macro_pins} $::clock_domains {
    foreach pattern $macro_pins {
      foreach pin [get_pins $pattern] {
        set gate [clock_driving_gate [clock_iterm [get_full_name $pin]]]
        if {$gate ne "NULL"} {
          lappend macro_gates [$gate getName]
        }
      }
    }
  }
  set classes [dict create controller {} macro {} register {}]
  foreach inst [[flow_block] getInsts] {
    set name [$inst getName]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {[lsearch -exact $controllers [lindex [split $name .] 0]] >= 0} {
      dict lappend classes controller $inst
    } elseif {[lsearch -exact $macro_gates $name] >= 0} {
      dict lappend classes macro $inst
    } else {
      dict lappend classes register $inst
    }
  }
  return $classes
}

# Worst setup slack at the gates' enables, by class, and the cells of the
# clock network below the four clock ports
proc clock_report_gates {} {
  puts [format "%-12s %6s %12s  %s" class gates ena_setup_ps worst_pin]
  dict for {class gates} [clock_gate_classes] {
    set worst 1e30
    set worst_pin -
    foreach gate $gates {
      set pin_name [$gate getName]/ENA
      set slack [get_property [sta::find_pin $pin_name] slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
        set worst_pin $pin_name
      }
    }
    puts [format "%-12s %6d %12.1f  %s" $class [llength $gates] $worst $worst_pin]
  }

  set counts [dict create buffers 0 inverters 0 gates 0 muxes 0 other 0]
  set queue {}
  foreach clock {core_clk pix_clk apb_clk scan_clk} {
    lappend queue [[[flow_block] findBTerm $clock] getNet]
  }
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [clock_is_register [$master getName]] || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      switch -glob [$master getName] {
        BUF*    { dict incr counts buffers }
        INV*    { dict incr counts inverters }
        ICG*    { dict incr counts gates }
        *mux* -
        *MUX* -
        AO22*   { dict incr counts muxes }
        default { dict incr counts other }
      }
      set output [clock_output $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  puts "clock network cells: [join [lmap {kind count} $counts {list $kind $count}] {, }]"
}

# Macro clock pins and their gates' clock pins against the stage's limit.
# Arrivals are the functional clocks' at the slow corner, on the stage's own
# parasitic estimate.
proc clock_check_macros {} {
  set_case_analysis 0 [get_ports scan_en]
  set late 0
  puts [format "%-28s %-8s %9s %9s %9s %9s" macro_pin clock gate_ps macro_ps reg_mean_ps lead_ps]
  foreach {clock controller macro_pins} $::clock_domains {
    set mux_net [[clock_output [clock_inst $controller.u_mux.u_mux]] getNet]
    lassign [clock_fanout $mux_net 1] nets registers
    set mean [clock_mean $registers]
    foreach pattern $macro_pins {
      foreach pin [get_pins $pattern] {
        set iterm [clock_iterm [get_full_name $pin]]
        set gate [clock_driving_gate $iterm]
        set pins [list $iterm]
        if {$gate ne "NULL"} {
          set pins [list [$gate findITerm CLK] $iterm]
        }
        # an unclocked pin counts as late
        set texts {}
        foreach clock_pin $pins {
          set arrival [clock_arrival $clock_pin]
          if {$arrival eq "" || abs($arrival) > 1e6} {
            set arrival 1e6
            lappend texts unclocked
          } else {
            lappend texts [format %.1f $arrival]
          }
          if {$arrival > $::clock_macro_limit_ps} {
            incr late
          }
        }
        if {$gate eq "NULL"} {
          set texts [linsert $texts 0 -]
        }
        lassign $texts gate_text macro_text
        puts [format "%-28s %-8s %9s %9s %9.1f %9.1f" [clock_pin_name $iterm] $clock $gate_text \
          $macro_text $mean [expr {$mean - $arrival}]]
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  if {$late > 0} {
    error "CLOCK: $late macro or gate clock pins later than $::clock_macro_limit_ps ps at SS"
  }
  puts "CLOCK: every macro clock pin and gate within $::clock_macro_limit_ps ps at SS"
}

# =============================================================================
# Clock routes
# =============================================================================
# Every net of the tree above the leaves gets double spacing and, through
# the router's clock layers, M5 to M7. A double width is left out, because
# the kit's width table for M6 and M7 and the deck's rule against even
# multiples of the minimum width both bar it.
proc clock_apply_ndr {} {
  if {[[flow_block] findNonDefaultRule clock_double_space] eq "NULL"} {
    create_ndr -name clock_double_space \
      -spacing {M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064}
  }
  set queue {}
  foreach {clock controller macro_pins} $::clock_domains {
    lappend queue [[[flow_block] findBTerm $clock] getNet]
  }
  foreach clock {apb_clk scan_clk} {
    lappend queue [[[flow_block] findBTerm $clock] getNet]
  }
  set seen [dict create]
  set assigned 0
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [clock_is_register [$master getName]]} {
        set leaf 1
        continue
      }
      set output [clock_output [$iterm getInst]]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
    if {!$leaf && [llength [$net getBTerms]] == 0} {
      assign_ndr -ndr clock_double_space -net [$net getName]
      incr assigned
    }
  }
  puts "CLOCK: double spacing on $assigned clock nets above the leaves"
}
