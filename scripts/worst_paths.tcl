# =============================================================================
# worst_paths.tcl : worst setup and hold endpoints of a mode
# =============================================================================

source flow/lib/platform.tcl
source flow/strahan_fsc/setup.tcl
suppress_message STA 1212

set path_count 5

proc fail {message} {
  puts "WORST FAIL: $message"
  exit 1
}

foreach name {WORST_DB WORST_SPEF WORST_MODE WORST_CORNER WORST_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode   $::env(WORST_MODE)
set corner $::env(WORST_CORNER)
set sdc_dir [expr {[info exists ::env(WORST_SDC_DIR)] ? $::env(WORST_SDC_DIR) : "constraints"}]
set sdc $sdc_dir/$mode.sdc
foreach file [list $::env(WORST_DB) $::env(WORST_SPEF) $sdc] {
  if {![file exists $file]} {
    fail "$mode $corner: no file $file"
  }
}

# =============================================================================
# Views, parasitics and the mode
# =============================================================================
set libs [concat [platform_libs $corner] $::macro_libs]
foreach lib $libs {
  if {![file exists $lib]} {
    fail "$mode $corner: no Liberty file $lib"
  }
}

# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1,
# as the controllers' gates have ENA in func and every macro and register
# gate has SE in shift, and so leaves every register and macro behind them
# untimed. The falling CLK to GCLK arc of every ICG master therefore loses
# its condition, in a run-time copy of each sequential library.
file mkdir $::env(WORST_WORK)
set timed_libs {}
foreach lib $libs {
  if {![string match *_SEQ_* [file tail $lib]]} {
    lappend timed_libs $lib
    continue
  }
  set handle [open $lib r]
  set text [read $handle]
  close $handle
  set pattern {(timing_type : combinational_fall;)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";}
  if {[regsub -all $pattern $text {\1} text] == 0} {
    fail "$mode $corner: no clock gate condition in $lib"
  }
  set copy [file join $::env(WORST_WORK) ${mode}_[file tail $lib]]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  lappend timed_libs $copy
}
set libs $timed_libs

if {[catch {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $::env(WORST_DB)
  read_spef $::env(WORST_SPEF)
  set ::clock_tree_built 1
  read_sdc $sdc
} message]} {
  fail "$mode $corner: $message"
}

# =============================================================================
# Path analysis
# =============================================================================
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc name_or_dash {object} {
  if {$object eq "" || $object eq "NULL"} {
    return "-"
  }
  return [get_full_name $object]
}

proc instance_of {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [get_cells -of_objects $pin]
}

proc is_macro {cell} {
  if {$cell eq ""} {
    return 0
  }
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  return [expr {$master ne "NULL" && [$master isBlock]}]
}

# What a path end holds, copied out before any pin's arrival is asked for,
# because that query can start a new search that frees the path ends
proc path_facts {end} {
  set points {}
  foreach point [get_property $end points] {
    lappend points [list [get_property $point pin] [get_property $point arrival]]
  }
  return [dict create \
    start_pin [get_property $end startpoint] end_pin [get_property $end endpoint] \
    slack [get_property $end slack] \
    launch [name_or_dash [get_property $end startpoint_clock]] \
    capture [name_or_dash [get_property $end endpoint_clock]] \
    capture_latency [ps [$end target_clk_delay]] margin [ps [$end margin]] \
    data_arrival [ps [$end data_arrival_time]] output_delay [$end is_output_delay] \
    kind [expr {[$end is_path_delay] ? "path_delay" : ([$end is_output_delay] ? "output_delay" : \
      ([$end is_gated_clock] ? "clock_gating" : "register"))}] \
    all_pins [[$end path] pins] points $points]
}

# Figures of one path, as a dict. Times in ps.
proc analyse {facts side} {
  dict with facts {}
  set start_cell [instance_of $start_pin]
  set end_cell   [instance_of $end_pin]

  # The path's pins run from the endpoint back to the clock source, so the
  # pin after the startpoint is the launching clock pin.
  set launch_pin ""
  set index [lsearch -exact [lmap pin $all_pins {get_full_name $pin}] [get_full_name $start_pin]]
  if {$index >= 0 && $index + 1 < [llength $all_pins] && $start_cell ne ""} {
    set candidate [lindex $all_pins [expr {$index + 1}]]
    set candidate_cell [instance_of $candidate]
    if {$candidate_cell ne "" && [get_full_name $candidate_cell] eq [get_full_name $start_cell]} {
      set launch_pin $candidate
    }
  }

  # Stages of the data path
  set stages {}
  set previous ""
  foreach point $points {
    lassign $point pin arrival
    if {$previous ne ""} {
      set delay [expr {$arrival - $previous}]
      set cell [instance_of $pin]
      if {$cell ne "" && [get_property $pin direction] eq "output"} {
        lappend stages [list cell [get_full_name $cell] [get_property $cell ref_name] $delay]
      } else {
        set net [get_nets -quiet -of_objects $pin]
        lappend stages [list net [name_or_dash $net] - $delay]
      }
    }
    set previous $arrival
  }
  set first_arrival [lindex $points 0 1]

  # the launching register's or macro's clock-to-output counts as a stage
  set launch_latency 0.0
  set clock_to_q 0.0
  if {$launch_pin ne ""} {
    set launch_latency [get_property $launch_pin arrival_${side}_rise]
    set clock_to_q [expr {$first_arrival - $launch_latency}]
    set stages [linsert $stages 0 \
      [list [expr {[is_macro $start_cell] ? "macro" : "cell"}] [get_full_name $start_cell] \
        [get_property $start_cell ref_name] $clock_to_q]]
  }
  set skew [expr {$launch_pin ne "" ? $capture_latency - $launch_latency : 0.0}]

  set worst_stage [list none - - 0.0]
  foreach stage $stages {
    if {[lindex $stage 3] > [lindex $worst_stage 3]} {
      set worst_stage $stage
    }
  }

  # The resizer names its hold buffers hold<N>.
  set hold_buffers 0
  foreach stage $stages {
    if {[lindex $stage 0] eq "cell" && [string match hold* [lindex $stage 1]]} {
      incr hold_buffers
    }
  }

  return [dict create \
    slack $slack start [get_full_name $start_pin] end [get_full_name $end_pin] \
    launch $launch capture $capture \
    start_macro [is_macro $start_cell] end_macro [is_macro $end_cell] \
    launch_latency $launch_latency capture_latency $capture_latency skew $skew \
    clock_to_q $clock_to_q margin $margin arrival $data_arrival \
    stages $stages worst_stage $worst_stage hold_buffers $hold_buffers \
    output_delay $output_delay kind $kind]
}

# The figure that limits a setup path: its slowest stage, a capture clock
# that comes early, or a macro's clock-to-q or setup
proc setup_limit {figures} {
  lassign [dict get $figures worst_stage] kind name master delay
  set limit [format "%s:%s:%.1f" $kind $name $delay]
  set largest $delay
  set early [expr {-[dict get $figures skew]}]
  if {$early > $largest} {
    set limit [format "skew:%.1f" [dict get $figures skew]]
    set largest $early
  }
  if {[dict get $figures end_macro] && [dict get $figures margin] > $largest} {
    set limit [format "macro_setup:%.1f" [dict get $figures margin]]
  }
  return $limit
}

# The figure that limits a hold path: a late capture clock, a macro's hold
# time, or the hold buffers already on the path
proc hold_limit {figures} {
  set skew [dict get $figures skew]
  set margin [dict get $figures margin]
  set buffers [dict get $figures hold_buffers]
  if {[dict get $figures end_macro] && $margin >= $skew} {
    return [format "macro_hold:%.1f" $margin]
  }
  if {$skew > 0.0} {
    return [format "late_capture:%.1f" $skew]
  }
  if {$buffers > 0} {
    return "hold_buffers:$buffers"
  }
  return [format "hold_time:%.1f" $margin]
}

# =============================================================================
# Worst endpoints
# =============================================================================
set rows {}
set details {}
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    fail "$mode $corner: no $check path"
  }

  # each path group gives its own worst, so the groups are merged by slack
  set ranked [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]]
  set worst {}
  foreach pair [lrange $ranked 0 [expr {$path_count - 1}]] {
    lappend worst [path_facts [lindex $pair 1]]
  }
  set rank 0
  foreach facts $worst {
    incr rank
    if {[catch {set figures [analyse $facts $side]} message]} {
      fail "$mode $corner: $check path $rank: $message"
    }
    set limit [expr {$check eq "setup" ? [setup_limit $figures] : [hold_limit $figures]}]
    lappend rows [format "%-8s %-6s %-6s %-4d %9.1f %-9s %-9s %8.1f %8.1f %8.1f %5d  %-44s %-44s %s" \
      $mode $corner $check $rank [dict get $figures slack] \
      [dict get $figures launch] [dict get $figures capture] \
      [dict get $figures skew] [dict get $figures clock_to_q] [dict get $figures margin] \
      [dict get $figures hold_buffers] [dict get $figures start] [dict get $figures end] $limit]
    lappend details [list $check $rank $figures]
    if {$rank == 1} {
      set worst_slack($check) [dict get $figures slack]
    }
  }
}

# =============================================================================
# Table
# =============================================================================
puts ""
puts [format "%-8s %-6s %-6s %-4s %9s %-9s %-9s %8s %8s %8s %5s  %-44s %-44s %s" \
  mode corner check rank slack_ps launch capture skew_ps clk_q_ps margin_ps holds startpoint endpoint limit]
foreach row $rows {
  puts $row
}
puts ""

# =============================================================================
# Path details
# =============================================================================
foreach detail $details {
  lassign $detail check rank figures
  puts [format "PATH %s %s %s %d: slack %.1f ps, %s -> %s (%s)" $mode $corner $check $rank \
    [dict get $figures slack] [dict get $figures start] [dict get $figures end] [dict get $figures kind]]
  puts [format "  clocks %s -> %s, launch latency %.1f, capture latency %.1f, skew %.1f, %s %.1f, arrival %.1f" \
    [dict get $figures launch] [dict get $figures capture] \
    [dict get $figures launch_latency] [dict get $figures capture_latency] [dict get $figures skew] \
    [expr {[dict get $figures output_delay] ? "output delay" : "$check time"}] \
    [dict get $figures margin] [dict get $figures arrival]]
  foreach stage [dict get $figures stages] {
    lassign $stage kind name master delay
    puts [format "  %-5s %8.1f  %s %s" $kind $delay $name [expr {$master eq "-" ? "" : "($master)"}]]
  }
}
puts ""

puts [format "WORST DONE: %s %s, setup %.1f ps, hold %.1f ps" $mode $corner $worst_slack(setup) $worst_slack(hold)]
