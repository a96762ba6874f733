# =============================================================================
# place.tcl : strahan_fsc placement settings and hooks
# =============================================================================

# =============================================================================
# Global placement
# =============================================================================
# Timing mode reweights the nets of the pixel port and the bank write bus,
# whose paths cross the outline. Routability mode is left off: its estimate
# read a congestion of 1.9 and took most of ten minutes, while the global
# router on the same placement used 16% of the tracks with no overflow.
proc place_global_args {} {
  return [list -density $::place_density -timing_driven \
    -pad_left 1 -pad_right 1]
}

# =============================================================================
# Hooks
# =============================================================================
# After stitching: every port that switches gets a buffer next to its pin.
# The clock ports get theirs from the clock tree.
proc place_post_scan {} {
  buffer_ports -inputs -outputs
  place_spares
}

# =============================================================================
# Spare cells
# =============================================================================
# Groups of the gate kinds that the netlist uses most, and a flop in every
# second group, for metal-only fixes after tape-out (plan, spare cells).
# Primary Vt, so they add nothing to the SLVT share.
set ::spare_groups     36
set ::spare_flop_every 2
set ::spare_bin_um     25.0
set ::spare_kinds      {INVx1 NAND2x1 NOR2x1 AND2x2 OR3x1 AO21x1 OA21x2 OA211x2}
set ::spare_flop       DFFHQNx1

# Only registers keep their unit's name in the flat netlist, so the core is
# cut into 25 um bins, each bin goes to the unit with most registers in it,
# and every standard cell in the bin counts for that unit. Groups are shared
# out among the units by cell count, and inside a unit among its bins by the
# same count, each group at its bin's centroid of cells. Gates and their ties
# are powered and then set dont_touch, so repair never sizes or removes them.
# The flops stay free, since the tree builder must be able to buffer their
# clock net, and hang on the core controller's output.
proc place_spares {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set bin [flow_dbu $::spare_bin_um]

  set bins [dict create]
  set labels [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set key "[expr {$x / $bin}] [expr {$y / $bin}]"
    dict lappend bins $key [list $x $y]
    set name [$inst getName]
    if {[set dot [string first . $name]] > 0} {
      set unit [string trim [regsub -all {[\\\[\]]+} [string range $name 0 [expr {$dot - 1}]] _] _]
      dict incr labels $key,$unit
    }
  }
  set unit_of [dict create]
  dict for {label count} $labels {
    lassign [split $label ,] key unit
    if {![dict exists $unit_of $key] || [lindex [dict get $unit_of $key] 1] < $count} {
      dict set unit_of $key [list $unit $count]
    }
  }
  set units [dict create]
  dict for {key points} $bins {
    set unit [expr {[dict exists $unit_of $key] ? [lindex [dict get $unit_of $key] 0] : "top"}]
    dict set units $unit $key [llength $points]
  }

  set weights [dict map {unit counts} $units {tcl::mathop::+ {*}[dict values $counts]}]
  set shares [place_share $weights $::spare_groups]

  set tag $::primary_vt_tag
  set tie_master [$db findMaster [lindex $::tie_lo_cell 0]]
  set tie_pin    [lindex $::tie_lo_cell 1]
  set flop_master [$db findMaster ${::spare_flop}_ASAP7_75t_$tag]
  set clock_net [place_output_net [$block findInst u_occ_core.u_mux.u_mux]]
  set group 0
  set spares {}
  dict for {unit count} $shares {
    puts [format "PLACE: spares %-18s %5d cells %3d groups" $unit [dict get $weights $unit] $count]
    if {$count == 0} {
      continue
    }
    dict for {key groups} [place_share [dict get $units $unit] $count] {
      set points [dict get $bins $key]
      set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
      for {set index 0} {$index < $groups} {incr index} {
        set masters [lmap kind $::spare_kinds {$db findMaster ${kind}_ASAP7_75t_$tag}]
        if {$group % $::spare_flop_every == 0} {
          lappend masters $flop_master
        }
        set offset 0
        foreach master $masters {
          set kind [string tolower [regsub {x[0-9p]+f?$} [regsub {_ASAP7.*$} [$master getName] ""] ""]]
          set name [format "spare_%s_%02d_%s" $unit $group $kind]
          set cell [odb::dbInst_create $block $master $name]
          set tie [odb::dbInst_create $block $tie_master ${name}_tie]
          set net [odb::dbNet_create $block ${name}_lo]
          [$tie findITerm $tie_pin] connect $net
          foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
              continue
            }
            if {$master eq $flop_master && [$mterm getName] eq "CLK"} {
              [$cell findITerm CLK] connect $clock_net
            } else {
              [$cell findITerm [$mterm getName]] connect $net
            }
          }
          $cell setLocation [expr {$x + $offset}] $y
          $tie setLocation [expr {$x + $offset}] [expr {$y + [flow_dbu $::row_height]}]
          $cell setPlacementStatus PLACED
          $tie setPlacementStatus PLACED
          lappend spares [list $cell [expr {$master ne $flop_master}]] [list $tie 1]
          incr offset [$master getWidth]
        }
        incr group
      }
    }
  }

  # The global connection skips dont_touch cells, so supplies come first.
  global_connect
  foreach spare $spares {
    lassign $spare inst frozen
    if {$frozen} {
      $inst setDoNotTouch 1
    }
  }
  puts "PLACE: [expr {[llength $spares] / 2}] spare cells in $group groups, each with its tie cell"
}

proc place_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "PLACE: [$inst getName] drives no net"
}

# Shares a whole number among weighted keys by largest remainder.
proc place_share {weights total} {
  set sum [tcl::mathop::+ {*}[dict values $weights]]
  set shares [dict create]
  set rests {}
  set given 0
  dict for {key weight} $weights {
    set exact [expr {double($total) * $weight / $sum}]
    set whole [expr {int(floor($exact))}]
    dict set shares $key $whole
    incr given $whole
    lappend rests [list $key [expr {$exact - $whole}]]
  }
  foreach rest [lrange [lsort -real -decreasing -index 1 $rests] 0 [expr {$total - $given - 1}]] {
    dict incr shares [lindex $rest 0]
  }
  return $shares
}

# Before legalization: the channels' partial blockages are made soft. The
# detailed placer did not finish in 30 minutes with them as they are, and
# took 2 seconds without them.
proc place_pre_legalize {} {
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] < 100 && ![$blockage isSoft]} {
      set box [$blockage getBBox]
      set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBlockage_destroy $blockage
      [odb::dbBlockage_create $block {*}$region] setSoft
    }
  }
}
