# =============================================================================
# common.tcl : views, corners and procs shared by the OpenROAD stages
# =============================================================================

set ::design      $::env(DESIGN)
set ::build_dir   $::env(BUILD_DIR)
set ::reports_dir $::env(REPORTS_DIR)
set ::threads     $::env(THREADS)
file mkdir $::reports_dir

set_thread_count $::threads

source flow/lib/platform.tcl
source flow/$::design/setup.tcl

# The kit's Liberty has timing groups on output ports, which STA reports by
# the thousand.
suppress_message STA 1212

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# Both corners carry the macros' typical Liberty, which the SDC derates.
proc flow_read_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  define_corners {*}[dict keys $::corners]
  dict for {corner tag} $::corners {
    foreach lib [concat [platform_libs $tag] $::macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# The SDC is read inside tee, so a CI run can hold every warning that it
# gives (an object that matches nothing, above all) as an error.
proc flow_read_sdc {} {
  tee -file $::reports_dir/sdc_read.log -quiet [list read_sdc $::flow_sdc]
  set log [open $::reports_dir/sdc_read.log r]
  set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} [read $log]]
  close $log
  foreach line $warnings {
    puts "SDC: $line"
  }
  return [llength $warnings]
}

# The platform's wire values come from other designs' correlation. Fitted
# to the extraction of the routed block (run c3, 31,000 signal nets), its
# resistance reads high on M2 (46 against 30 ohm/um) and M3 (36 against
# 31), while its capacitance is within 2% in total. The global-route
# estimate takes the fitted values, which halved its pessimism on the
# worst bank read paths at SS (236 to 108 ps). The estimates give vias no
# capacitance, so the layers' values hold that of the vias and pin access.
# Vias and M1 keep the platform's resistance, which the fit matched within
# 5%. The placement estimate keeps the platform's single value: it already
# read register paths 68 ps optimistic, from Steiner lengths shorter than
# the routes, and the fitted mean made that 88.
# layer  kohm/um  fF/um
set ::flow_layer_rc {
  M2     0.02971  0.1591
  M3     0.03129  0.1643
  M4     0.01802  0.1852
  M5     0.01899  0.1667
  M6     0.01187  0.1513
  M7     0.01250  0.1856
}

proc flow_set_rc {} {
  source $::platform_rc
  foreach {layer resistance capacitance} $::flow_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
}

# The platform bars every scan flop, so that synthesis maps to plain flops
# for the scan stage to swap. That also kept repair from sizing them: the
# worst setup path of run c3 started at an SDFHx1 with 13 loads and 230 ps
# of slew. Repair may size them once they are in, since only flops of the
# same pins and function take their place.
set ::flow_sized_scan_cells {SDFHx*}

proc flow_set_dont_use {} {
  set_dont_use $::dont_use_cells
  unset_dont_use $::flow_sized_scan_cells
}

proc flow_read_stage {odb} {
  flow_read_views
  read_db $::build_dir/$odb
  flow_read_sdc
  flow_set_rc
  flow_set_dont_use
}

# Cells that a stage added (repair buffers, tie and port buffers) join the
# supplies here, by the rules that the power grid stored in the database.
proc flow_write_stage {name} {
  global_connect
  write_db $::build_dir/$name.odb
  puts "FLOW: wrote $::build_dir/$name.odb"
}

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------
proc flow_block {} {
  return [ord::get_db_block]
}

proc flow_um {dbu} {
  return [expr {double($dbu) / [[flow_block] getDbUnitsPerMicron]}]
}

proc flow_dbu {um} {
  return [expr {round($um * [[flow_block] getDbUnitsPerMicron])}]
}

proc flow_macros {} {
  set macros {}
  foreach inst [[flow_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# area in um2 of standard cells other than taps
proc flow_cell_area {} {
  set area 0.0
  foreach inst [[flow_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set area [expr {$area + [flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
  }
  return $area
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
proc flow_report {name body} {
  set path $::reports_dir/$name
  tee -file $path -quiet [list uplevel #0 $body]
  puts "FLOW: report $path"
}

# Cells, their area and the SLVT share, with taps, fill and macros apart.
proc flow_report_cells {} {
  set counts [dict create total 0 slvt 0 lvt 0 rvt 0 tap 0 flop 0 scan 0 macro 0]
  foreach inst [[flow_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macro
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
      dict incr counts tap
      continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    dict incr counts total
    switch -glob $name {
      *_ASAP7_75t_SL { dict incr counts slvt }
      *_ASAP7_75t_L  { dict incr counts lvt }
      *_ASAP7_75t_R  { dict incr counts rvt }
    }
    if {[string match DFF* $name] || [string match ASYNC_DFF* $name]} {
      dict incr counts flop
    }
    if {[string match SDF* $name]} {
      dict incr counts scan
    }
  }
  set total [dict get $counts total]
  puts [format "%-24s %8d" "cells" $total]
  puts [format "%-24s %8d" "flops, plain" [dict get $counts flop]]
  puts [format "%-24s %8d" "flops, scan" [dict get $counts scan]]
  puts [format "%-24s %8d" "taps and end caps" [dict get $counts tap]]
  puts [format "%-24s %8d" "macros" [dict get $counts macro]]
  foreach vt {lvt rvt slvt} {
    set share [expr {$total ? 100.0 * [dict get $counts $vt] / $total : 0.0}]
    puts [format "%-24s %8d %6.1f %%" "cells, [string toupper $vt]" [dict get $counts $vt] $share]
  }
  puts [format "%-24s %8s %6.1f %%" "SLVT limit" "" $::slvt_limit_pct]
  puts [format "%-24s %8.1f um2" "standard cell area" [flow_cell_area]]
  return $counts
}

proc flow_report_utilization {} {
  set core [[flow_block] getCoreArea]
  set core_area [expr {[flow_um [$core dx]] * [flow_um [$core dy]]}]
  set macro_area 0.0
  foreach macro [flow_macros] {
    set master [$macro getMaster]
    set macro_area [expr {$macro_area + [flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
  }
  set cell_area [flow_cell_area]
  puts [format "%-24s %10.1f um2" "core" $core_area]
  puts [format "%-24s %10.1f um2" "macros" $macro_area]
  puts [format "%-24s %10.1f um2" "cells, taps apart" $cell_area]
  puts [format "%-24s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts [format "%-24s %10.1f %%" "utilization beside macros" \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
}

# Worst slack and total negative slack of each path group: one for each
# clock's register paths, and the SDC's bounded and gated paths apart.
proc flow_report_clock_slack {} {
  puts [format "%-14s %-6s %10s %12s %8s" group check wns_ps tns_ps failing]
  foreach group [sta::path_group_names] {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -path_group [list $group] \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30]
      set wns 1e30
      set tns 0.0
      set failing 0
      foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < $wns} {
          set wns $slack
        }
        if {$slack < 0} {
          set tns [expr {$tns + $slack}]
          incr failing
        }
      }
      if {$wns == 1e30} {
        puts [format "%-14s %-6s %10s %12s %8s" $group $check - - -]
      } else {
        puts [format "%-14s %-6s %10.1f %12.1f %8d" $group $check $wns $tns $failing]
      }
    }
  }
}

# Setup endpoints within a margin of failing, by the units that their worst
# paths leave and reach, so that the RTL owners see which paths bind.
proc flow_unit_of {pin} {
  set pin_name [get_full_name $pin]
  set slash [string last / $pin_name]
  if {$slash < 0} {
    return port
  }
  set name [string range $pin_name 0 [expr {$slash - 1}]]
  if {[regexp {^g_[a-z_]+\[[0-9]+\]\.([A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^([A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

proc flow_report_paths_by_unit {{margin_ps 100} {count 20000}} {
  set paths [find_timing_paths -path_delay max -group_path_count $count \
    -endpoint_path_count 1 -slack_max $margin_ps]
  puts "setup endpoints with under $margin_ps ps of slack"
  set classes [dict create]
  foreach path $paths {
    set slack [get_property $path slack]
    set from [flow_unit_of [get_property $path startpoint]]
    set to [flow_unit_of [get_property $path endpoint]]
    set key "$from -> $to"
    if {![dict exists $classes $key]} {
      dict set classes $key [list 0 $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
    lassign [dict get $classes $key] n worst start end
    incr n
    if {$slack < $worst} {
      set worst $slack
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
    }
    dict set classes $key [list $n $worst $start $end]
  }
  set rows {}
  dict for {key value} $classes {
    lappend rows [list $key {*}$value]
  }
  puts [format "%-44s %8s %10s  %s" "from unit -> to unit" endpoints worst_ps "worst path"]
  foreach row [lsort -real -index 2 $rows] {
    lassign $row key n worst start end
    puts [format "%-44s %8d %10.1f  %s -> %s" $key $n $worst $start $end]
  }
}

proc flow_report_timing {prefix} {
  flow_report ${prefix}_clock_slack.rpt { flow_report_clock_slack }
  flow_report ${prefix}_paths_by_unit.rpt { flow_report_paths_by_unit }
  flow_report ${prefix}_worst_paths.rpt {
    foreach group [sta::path_group_names] {
      puts "== path group $group"
      report_checks -path_delay max -path_group [list $group] -group_path_count 3 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
    puts "== hold"
    report_checks -path_delay min -group_path_count 5 -digits 1
  }
  flow_report ${prefix}_design.rpt {
    flow_report_cells
    flow_report_utilization
    report_design_area
  }
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Pins are spread evenly between two points of one die edge, in the order
# given, each on a routing track of its layer.
proc flow_track_snap {layer_name axis um} {
  set block [flow_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set dbu [flow_dbu $um]
  set k [expr {round(double($dbu - $origin) / $step)}]
  return [flow_um [expr {$origin + $k * $step}]]
}

proc flow_place_pin_row {side from_um to_um pins} {
  set die [[flow_block] getDieArea]
  set n [llength $pins]
  set step [expr {$n > 1 ? ($to_um - $from_um) / ($n - 1) : 0.0}]
  switch $side {
    north { set layer $::pin_layer_v; set y [flow_um [$die yMax]]; set axis x }
    south { set layer $::pin_layer_v; set y [flow_um [$die yMin]]; set axis x }
    west  { set layer $::pin_layer_h; set x [flow_um [$die xMin]]; set axis y }
    east  { set layer $::pin_layer_h; set x [flow_um [$die xMax]]; set axis y }
  }
  set i 0
  foreach pin $pins {
    set along [flow_track_snap $layer $axis [expr {$from_um + $i * $step}]]
    if {$axis eq "x"} {
      set location [list $along $y]
      set size {0.024 0.192}
    } else {
      set location [list $x $along]
      set size {0.192 0.024}
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr i
  }
}

# bus bits from first to last, in that order
proc flow_bus {name first last} {
  set bits {}
  set step [expr {$last >= $first ? 1 : -1}]
  for {set i $first} {$i != $last + $step} {incr i $step} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
