# =============================================================================
# eco1_edit.tcl : release 1.2 logic mapped onto spare cells
# =============================================================================

source flow/lib/common.tcl

# The start is the 1.1 final database of the same build.
set ::clock_tree_built 1
flow_read_views
read_db $::env(ECO1_START)
flow_read_sdc
set block [flow_block]

proc eco_fail {message} {
  puts "ECO1 FAIL: $message"
  exit 1
}

proc eco_net {name} {
  set net [[flow_block] findNet $name]
  if {$net eq "NULL"} {
    eco_fail "no net $name in the start database"
  }
  return $net
}

proc eco_pin_net {inst_name pin} {
  set inst [[flow_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $inst_name in the start database"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    eco_fail "$inst_name/$pin is not connected"
  }
  return $net
}

# -----------------------------------------------------------------------------
# Nets of 1.1 that the change joins
# -----------------------------------------------------------------------------
# Synthesis named the internal nets. Each is checked against the cell that
# drives it, and the comparison with the patched RTL proves the function.
set aborted_n  [eco_pin_net u_allocator.aborted_q_reg QN]
set status_rd  [eco_pin_net {u_regs_core.ack_rdata\[5\]_reg} D]
set prdata1_d  [eco_pin_net {u_regs_apb.apb_prdata\[1\]_reg} D]
set prdata0_or [[eco_pin_net {u_regs_apb.apb_prdata\[0\]_reg} D] getFirstOutput]
set wdata5     [eco_net {req_wdata\[5\]}]
set write      [eco_net _31368_]
set is_status  [eco_net _31287_]
set core_reset [eco_net net5418]

foreach {net master} [list $write AND3x1 $is_status AND4x1 $wdata5 INVx1] {
  set driver [[$net getFirstOutput] getInst]
  if {![string match ${master}_* [[$driver getMaster] getName]]} {
    eco_fail "[$net getName] is driven by [[$driver getMaster] getName], not $master"
  }
}
if {![string match AO21x2_* [[[$prdata0_or getInst] getMaster] getName]]} {
  eco_fail "apb_prdata\[0\] is not driven by an AO21"
}
set id_local [[[$prdata0_or getInst] findITerm B] getNet]

# The core reset leaf must come from the core reset synchronizer's tree.
set trace $core_reset
for {set depth 0} {$depth < 8 && [$trace getName] ne "core_rst_n_core"} {incr depth} {
  set trace [[[[$trace getFirstOutput] getInst] findITerm A] getNet]
}
if {[$trace getName] ne "core_rst_n_core"} {
  eco_fail "[$core_reset getName] is not on the tree of core_rst_n_core"
}

# -----------------------------------------------------------------------------
# Pins of every net before the change
# -----------------------------------------------------------------------------
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PORT/[$bterm getName]"
  }
  return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [eco_net_pins $net]
}

# -----------------------------------------------------------------------------
# Spare choice
# -----------------------------------------------------------------------------
# Each new gate takes the free spare of its kind nearest to the cells that
# it joins, in the order below, so that later gates see where the earlier
# ones went.
proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set ::spare_used [dict create]

proc eco_take_spare {role kind anchors} {
  set best ""
  set best_cost 0
  foreach inst [[flow_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tie $name] || [dict exists $::spare_used $name]} {
      continue
    }
    if {![string match ${kind}_* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [eco_center $inst] x y
    set cost 0
    foreach anchor $anchors {
      lassign [eco_center $anchor] ax ay
      incr cost [expr {abs($x - $ax) + abs($y - $ay)}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    eco_fail "no free spare $kind for $role"
  }
  dict set ::spare_used [$best getName] $role
  $best setDoNotTouch 0
  [[flow_block] findInst [$best getName]_tie] setDoNotTouch 0
  return $best
}

proc eco_driver {net} {
  return [[$net getFirstOutput] getInst]
}

proc eco_tie_net {spare} {
  return [[flow_block] findNet [$spare getName]_lo]
}

# -----------------------------------------------------------------------------
# STATUS.ABORTED
# -----------------------------------------------------------------------------
#   flag_d = core_reset & ~(aborted_n & (flag_n | clear))
#   clear  = write & is_status & wdata5
# The spare flop keeps its clock on the core tree. A set in the cycle of
# the clear wins, and the core reset clears it synchronously.
set flop      [eco_take_spare flag DFFHQNx1 [list [eco_driver $aborted_n] [eco_driver $status_rd] [eco_driver $is_status]]]
set clear_and [eco_take_spare clear OA211x2 [list [eco_driver $write] [eco_driver $is_status] [eco_driver $wdata5] $flop]]
set hold_or   [eco_take_spare hold OR3x1 [list $flop $clear_and]]
set set_nand  [eco_take_spare set NAND2x1 [list [eco_driver $aborted_n] $hold_or]]
set reset_and [eco_take_spare reset AND2x2 [list $set_nand $flop [eco_driver $core_reset]]]
set flag_inv  [eco_take_spare flag_out INVx1 [list $flop]]
set read_ao   [eco_take_spare status_read AO21x1 [list [eco_driver $is_status] $flag_inv [eco_driver $status_rd] \
                 [[flow_block] findInst {u_regs_core.ack_rdata\[5\]_reg}]]]

# -----------------------------------------------------------------------------
# ID 0x4653_4302
# -----------------------------------------------------------------------------
# Bit 0 of the local ID term is tied low at the AO21 that forms apb_prdata[0],
# and bit 1 gains the term through a spare OR3.
set id_or [eco_take_spare id_bit1 OR3x1 [list [eco_driver $id_local] [eco_driver $prdata1_d] \
            [[flow_block] findInst {u_regs_apb.apb_prdata\[1\]_reg}]]]

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc eco_new_net {name} {
  set net [odb::dbNet_create [flow_block] $name]
  if {$net eq "NULL"} {
    eco_fail "net $name exists already"
  }
  return $net
}

set flag_n     [eco_new_net eco1_aborted_flag_n]
set flag       [eco_new_net eco1_aborted_flag]
set flag_d     [eco_new_net eco1_aborted_flag_d]
set clear      [eco_new_net eco1_aborted_clear]
set hold_n     [eco_new_net eco1_aborted_hold_n]
set keep       [eco_new_net eco1_aborted_keep]
set status5    [eco_new_net eco1_status_rdata5]
set prdata1    [eco_new_net eco1_prdata1]

eco_connect $flop      QN $flag_n
eco_connect $flop      D  $flag_d

eco_connect $clear_and A1 $write
eco_connect $clear_and B  $is_status
eco_connect $clear_and C  $wdata5
eco_connect $clear_and Y  $clear

eco_connect $hold_or   A  $flag_n
eco_connect $hold_or   B  $clear
eco_connect $hold_or   Y  $hold_n

eco_connect $set_nand  A  $aborted_n
eco_connect $set_nand  B  $hold_n
eco_connect $set_nand  Y  $keep

eco_connect $reset_and A  $keep
eco_connect $reset_and B  $core_reset
eco_connect $reset_and Y  $flag_d

eco_connect $flag_inv  A  $flag_n
eco_connect $flag_inv  Y  $flag

eco_connect $read_ao   A1 $is_status
eco_connect $read_ao   A2 $flag
eco_connect $read_ao   B  $status_rd
eco_connect $read_ao   Y  $status5
eco_connect [$block findInst {u_regs_core.ack_rdata\[5\]_reg}] D $status5

eco_connect $id_or     A  $prdata1_d
eco_connect $id_or     B  $id_local
eco_connect $id_or     Y  $prdata1
eco_connect [$block findInst {u_regs_apb.apb_prdata\[1\]_reg}] D $prdata1
eco_connect [$prdata0_or getInst] B [eco_tie_net $id_or]

# A tie whose spare took every input keeps its net with no load, so that
# the cell stays in the netlist.

# -----------------------------------------------------------------------------
# Nets whose pins changed
# -----------------------------------------------------------------------------
set changed {}
set pins_after [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  dict set pins_after $name [eco_net_pins $net]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]} {
    lappend changed $name
  }
}
foreach name [dict keys $pins_before] {
  if {![dict exists $pins_after $name]} {
    eco_fail "net $name was removed"
  }
}

set cleared 0
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set handle [open $::reports_dir/eco1_spares.rpt w]
puts $handle [format "%-28s %-22s %-12s %8s %8s  %s" spare cell role x_um y_um "loads (distance um)"]
foreach name [lsort [dict keys $::spare_used]] {
  set inst [$block findInst $name]
  lassign [eco_center $inst] x y
  set loads {}
  set output [expr {[string match DFF* [[$inst getMaster] getName]] ? "QN" : "Y"}]
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [eco_center [$iterm getInst]] lx ly
    lappend loads [format "%s/%s (%.1f)" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [flow_um [expr {abs($x - $lx) + abs($y - $ly)}]]]
  }
  puts $handle [format "%-28s %-22s %-12s %8.2f %8.2f  %s" $name [[$inst getMaster] getName] \
    [dict get $::spare_used $name] [flow_um $x] [flow_um $y] [join $loads ", "]]
}
close $handle

set handle [open $::build_dir/8_eco1_nets.txt w]
foreach name [lsort $changed] {
  puts $handle $name
}
close $handle

puts "ECO1: [dict size $::spare_used] spares used, [llength $changed] nets with changed pins\
  ([llength [lmap n $changed {if {[dict exists $pins_before $n]} {set n} else continue}]] of 1.1,\
  [llength [lmap n $changed {if {![dict exists $pins_before $n]} {set n} else continue}]] new),\
  wires of $cleared nets cleared"
foreach name [lsort $changed] {
  puts "ECO1: net $name: [dict get $pins_after $name]"
}

write_db $::build_dir/8_eco1_edit.odb
write_def $::build_dir/8_eco1_edit.def
puts "FLOW: wrote $::build_dir/8_eco1_edit.odb"
