# =============================================================================
# check_floorplan.tcl : placed design held to floorplan and scan targets
# =============================================================================

# Prints one CHECK line for each figure and fails on any miss. Reads the
# database named by CHECK_DB and the flow's own settings.

source flow/lib/common.tcl
source scripts/scan_insert.tcl
source flow/$::design/place.tcl

set check_db $::env(CHECK_DB)
set misses 0

proc check {name ok value target} {
  if {$ok} {
    puts [format "CHECK %-28s pass  %-34s target %s" $name $value $target]
  } else {
    puts [format "CHECK %-28s MISS  %-34s target %s" $name $value $target]
    incr ::misses
  }
}

flow_read_views
read_db $check_db
set block [flow_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# =============================================================================
# Outline
# =============================================================================
# The outline is fixed. The starting utilization counts the cells at
# synthesis, the growth of the scan swap and the macros, against the core.
set macro_area 0.0
foreach macro [flow_macros] {
  set master [$macro getMaster]
  set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set outline_core_width  [flow_um [$core dx]]
set outline_core_height [flow_um [$core dy]]
set core_area           [expr {$outline_core_width * $outline_core_height}]
set outline_die_width   [flow_um [$die dx]]
set outline_die_height  [flow_um [$die dy]]
set die_want_width      [expr {$::core_width + 2 * $::core_margin}]
set die_want_height     [expr {$::core_height + 2 * $::core_margin}]
check outline [expr {abs($outline_core_width - $::core_width) < 0.001 && abs($outline_core_height - $::core_height) < 0.001
                     && abs($outline_die_width - $die_want_width) < 0.001 && abs($outline_die_height - $die_want_height) < 0.001}] \
  [format "core %.2f x %.2f, die %.2f x %.2f um" $outline_core_width $outline_core_height $outline_die_width $outline_die_height] \
  [format "core %.2f x %.2f, die %.2f x %.2f um" $::core_width $::core_height $die_want_width $die_want_height]

set start_cells [[odb::dbDoubleProperty_find $block flow_start_cell_area] getValue]
set scan_growth [[odb::dbDoubleProperty_find $block flow_scan_growth] getValue]
set start_util  [expr {100.0 * ($start_cells + $scan_growth + $macro_area) / $core_area}]
set max_util    [expr {100.0 * $::core_utilization_max}]
check start_utilization [expr {$start_util <= $max_util}] \
  [format "%.2f %%" $start_util] [format "at most %.1f %%" $max_util]

set now_util [expr {100.0 * ([flow_cell_area] + $macro_area) / $core_area}]
puts [format "CHECK %-28s info  %-34s" utilization_now [format "%.2f %%" $now_util]]

# =============================================================================
# Macro keep-outs
# =============================================================================
# No row, and so no legal cell site, lies within the halo of a macro, and no
# placed cell overlaps a macro or its halo.
set halo [expr {round($::macro_halo * $dbu)}]
set row_hits 0
set cell_hits 0
set keepouts {}
foreach macro [flow_macros] {
  set box [$macro getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc overlaps {box keepout} {
  lassign $keepout x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if {[overlaps [$row getBBox] $keepout]} {
      incr row_hits
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  foreach keepout $keepouts {
    if {[overlaps [$inst getBBox] $keepout]} {
      incr cell_hits
    }
  }
}
check keepout_rows [expr {$row_hits == 0}] "$row_hits rows in a halo" "0, halo $::macro_halo um"
# Cells stand anywhere until legalization, at 3_3_place.
if {[regexp {^([4-9]_|3_[3-9])} [file tail $check_db]]} {
  check keepout_cells [expr {$cell_hits == 0}] "$cell_hits cells in a halo" "0, halo $::macro_halo um"
} else {
  puts [format "CHECK %-28s info  %-34s" keepout_cells "$cell_hits cells in a halo, not legalized"]
}

# =============================================================================
# Pins
# =============================================================================
proc pin_side {bterm} {
  set die [[flow_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [flow_um [expr {([$box xMin] + [$box xMax]) / 2}]] [flow_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set centre_x [flow_um [expr {([$core xMin] + [$core xMax]) / 2}]]
set wing_top 0.0
foreach macro [flow_macros] {
  if {[[$macro getMaster] getName] eq "fakeram7_256x256"} {
    set wing_top [expr {max($wing_top, [flow_um [[$macro getBBox] yMax]])}]
  }
}

# group               side   port patterns
set pin_groups {
  pixel_port          north  {pix_data* pix_valid pix_sof pix_trigger pix_overflow}
  clocks              north  {core_clk pix_clk apb_clk scan_clk}
  north_controls      north  {core_rst_n pix_rst_n test_mode scan_en}
  readout             south  {rd_*}
  apb                 south  {apb_p* apb_rst_n}
  scan_in             west   {scan_in*}
  scan_out            east   {scan_out*}
}
set pin_misses {}
set placed_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend pin_misses "$name unplaced"
    continue
  }
  incr placed_pins
  set side [pin_side $bterm]
  lassign [pin_centre $bterm] x y
  set group ""
  foreach {group_name group_side patterns} $pin_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set group $group_name
        set expected $group_side
      }
    }
  }
  if {$group eq ""} {
    lappend pin_misses "$name in no group"
    continue
  }
  if {$side ne $expected} {
    lappend pin_misses "$name on $side, not $expected"
  }
  if {[regexp {^pix_data\[([0-9]+)\]$} $name -> bit]} {
    if {($bit < 40) != ($x < $centre_x)} {
      lappend pin_misses "$name at x $x on the wrong side of centre"
    }
  }
  if {$group in {scan_in scan_out} && $y < $wing_top} {
    lappend pin_misses "$name at y $y, below the bank wing"
  }
  if {$group eq "clocks" && abs($x - $centre_x) > 10.0} {
    lappend pin_misses "$name at x $x, over 10 um from centre"
  }
  if {$group eq "readout" && abs($x - $centre_x) > 30.0} {
    lappend pin_misses "$name at x $x, over 30 um from centre"
  }
  if {$group eq "apb" && $x >= $centre_x} {
    lappend pin_misses "$name at x $x, not west of the readout"
  }
}
foreach miss [lrange $pin_misses 0 19] {
  puts "  $miss"
}
check pin_sides [expr {[llength $pin_misses] == 0}] "$placed_pins pins, [llength $pin_misses] misplaced" \
  "every group on its edge"

# =============================================================================
# Macro orientation and pin edges
# =============================================================================
# Each macro's signal pins must face its pair's channel: the western macro
# of a pair is MY with pins east, the eastern one R0 with pins west, and no
# pin edge faces the die edge.
proc pin_edge {macro} {
  set box [$macro getBBox]
  set sum 0.0
  set n 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr n
  }
  set x [expr {$sum / $n}]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    return west
  }
  return east
}

set macros [flow_macros]
set edge_misses 0
foreach macro $macros {
  set box [$macro getBBox]
  set partner ""
  set distance 1e12
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $macro || [$other_box yMin] != [$box yMin] ||
        [[$other getMaster] getName] ne [[$macro getMaster] getName]} {
      continue
    }
    set gap [expr {abs(([$other_box xMin] + [$other_box xMax]) - ([$box xMin] + [$box xMax])) / 2.0}]
    if {$gap < $distance} {
      set distance $gap
      set partner $other
    }
  }
  set edge [pin_edge $macro]
  set orient [$macro getOrient]
  if {$partner eq ""} {
    set ok 0
    set want "a facing partner"
  } elseif {[[$partner getBBox] xMin] > [$box xMin]} {
    set ok [expr {$edge eq "east" && $orient eq "MY"}]
    set want "MY, pins east"
  } else {
    set ok [expr {$edge eq "west" && $orient eq "R0"}]
    set want "R0, pins west"
  }
  if {($edge eq "west" && [$box xMin] == [$core xMin]) || ($edge eq "east" && [$box xMax] == [$core xMax])} {
    set ok 0
    set want "$want, not facing the die edge"
  }
  check "orient [lindex [split [$macro getName] .] 0]" $ok "$orient, pins $edge" $want
}

# =============================================================================
# Scan chains
# =============================================================================
# Each chain is traced in the database from scan_in[i] through the SI pins,
# across any buffers, to the gate that drives scan_out[i].
proc next_scan_pin {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match scan_out_gate_* [$inst getName]]} {
      return $iterm
    }
  }
  if {$depth > 8} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [next_scan_pin [$output getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

set chains [scan_chain_count]
set chain_misses 0
set longest 0
set traced 0
for {set i 0} {$i < $chains} {incr i} {
  set bterm [$block findBTerm "scan_in\[$i\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "  chain $i: no scan_in\[$i\]"
    incr chain_misses
    continue
  }
  set net [$bterm getNet]
  set length 0
  set domains {}
  set last ""
  while {1} {
    set pin [next_scan_pin $net 0]
    if {$pin eq ""} {
      puts "  chain $i: broken after $length flops"
      incr chain_misses
      break
    }
    set inst [$pin getInst]
    if {[string match scan_out_gate_* [$inst getName]]} {
      break
    }
    incr length
    lappend domains [scan_domain $inst]
    set last $inst
    set net [[$inst findITerm QN] getNet]
  }
  incr traced $length
  set longest [expr {max($longest, $length)}]
  set domains [lsort -unique $domains]
  if {$length > $::scan_max_chain || [llength $domains] != 1} {
    puts "  chain $i: $length flops, domains {$domains}"
    incr chain_misses
  }
  if {$last ne "" && [string match $::scan_sync_first [$last getName]]} {
    puts "  chain $i: ends on [$last getName]"
    incr chain_misses
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp $::scan_cell_pattern [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
check scan_chain_count [expr {[$block findBTerm "scan_in\[$chains\]"] eq "NULL"}] \
  "$chains chains" "SCAN_CHAINS in fsc_pkg"
check scan_chains [expr {$chain_misses == 0}] "$chain_misses bad, longest $longest" \
  "<= $::scan_max_chain flops, one domain"
check scan_coverage [expr {$traced == $scan_flops}] "$traced of $scan_flops scan flops" "all on chains"

# =============================================================================
# Routing layers
# =============================================================================
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $::max_routing_layer] getRoutingLevel]
set block_top [$block getMaxRoutingLayer]
check max_routing_layer [expr {$::max_routing_layer eq "M7" && $block_top == $top_level}] \
  "$::max_routing_layer, block level $block_top" "M7"

set high_pins 0
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pin_layers [[$box getTechLayer] getName]
      } elseif {$level > $top_level} {
        incr high_pins
      }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      if {[[odb::dbWirePathShape_layer_get $shape] getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
check signal_pin_layers [expr {$high_pins == 0}] "$high_pins pins above M7" "none"
check signal_wire_layers [expr {$high_wires == 0}] "$high_wires wire shapes above M7" "none"
set supply_pin_layers [lsort -unique $supply_pin_layers]
check supply_pin_layer [expr {$supply_pin_layers eq "M7"}] "{$supply_pin_layers}" "M7"

# =============================================================================
# Spare cells
# =============================================================================
# Every group holds one gate of each kind, every second group a flop. Gates
# and ties are dont_touch with each input on a tie-low cell, and each flop
# takes its clock from the core controller and its data from a tie.
# first driver above a net that is not a buffer
proc spare_clock_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set spare_gates 0
set spare_flops 0
set spare_faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match *_tie $name]} {
    continue
  }
  set master [$inst getMaster]
  set flop [string match ${::spare_flop}_* [$master getName]]
  if {$flop} {
    incr spare_flops
  } else {
    incr spare_gates
    if {![$inst isDoNotTouch]} {
      lappend spare_faults "$name not dont_touch"
    }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$flop && $pin eq "CLK"} {
      set source [spare_clock_source $net]
      if {![string match u_occ_core.* $source]} {
        lappend spare_faults "$name/CLK driven from {$source}"
      }
      continue
    }
    set tied 0
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {[$other isOutputSignal] && [string match TIELO* [[$other_inst getMaster] getName]] \
            && [$other_inst isDoNotTouch]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      lappend spare_faults "$name/$pin not on a dont_touch tie-low cell"
    }
  }
}
# groups by unit, with the span of their cells
set spare_groups_of [dict create]
set spare_xs [dict create]
set spare_ys [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_([0-9]+)_([a-z0-9]+)$} [$inst getName] -> unit group kind]} {
    lassign [$inst getLocation] x y
    dict set spare_groups_of $unit $group 1
    dict lappend spare_xs $unit [flow_um $x]
    dict lappend spare_ys $unit [flow_um $y]
  }
}
foreach unit [lsort [dict keys $spare_groups_of]] {
  set xs [dict get $spare_xs $unit]
  set ys [dict get $spare_ys $unit]
  puts [format "CHECK %-28s info  %-34s" spare_region \
    [format "%-16s %2d groups, x %.0f-%.0f um, y %.0f-%.0f um" $unit [dict size [dict get $spare_groups_of $unit]] \
      [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]]
}

set spare_gate_target [expr {$::spare_groups * [llength $::spare_kinds]}]
set spare_flop_target [expr {($::spare_groups + $::spare_flop_every - 1) / $::spare_flop_every}]
check spare_gates [expr {$spare_gates == $spare_gate_target}] "$spare_gates gates" "$spare_gate_target"
check spare_flops [expr {$spare_flops == $spare_flop_target}] "$spare_flops flops" "$spare_flop_target"
check spare_ties [expr {[llength $spare_faults] == 0}] "[llength $spare_faults] faults" "none"
foreach fault [lrange $spare_faults 0 9] {
  puts "  $fault"
}

if {$misses} {
  error "$misses floorplan checks missed on $check_db"
}
puts "CHECK all floorplan and scan targets met on $check_db"
