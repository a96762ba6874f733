# =============================================================================
# estimate_correlation.tcl : endpoint timing on one parasitics source
# =============================================================================

# CORRELATION_DB      database to time
# CORRELATION_SOURCE  placement, global_routing or a SPEF file
# CORRELATION_RC      flow (default) or platform, the kit's values alone
# CORRELATION_OUT     endpoint table to write

source flow/lib/common.tcl

set database [file normalize $::env(CORRELATION_DB)]
set source   $::env(CORRELATION_SOURCE)
set out_file $::env(CORRELATION_OUT)
set rc_set   [expr {[info exists ::env(CORRELATION_RC)] ? $::env(CORRELATION_RC) : "flow"}]

if {![file exists $database]} {
  puts "CORRELATION FAIL: database $database not found"
  exit 1
}
if {$source ni {placement global_routing} && ![file exists $source]} {
  puts "CORRELATION FAIL: parasitics $source not found"
  exit 1
}

# -----------------------------------------------------------------------------
# Design and parasitics
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
flow_read_views
read_db $database
flow_read_sdc
if {$rc_set eq "platform"} {
  source $::platform_rc
} else {
  flow_set_rc
}

switch $source {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default {
    foreach corner [dict keys $::corners] {
      read_spef -corner $corner $source
    }
  }
}

# -----------------------------------------------------------------------------
# Wire values in use
# -----------------------------------------------------------------------------
# Ohm and fF per um, from the estimator's SI values
set corner [sta::cmd_scene]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set db_layer [[[ord::get_db] getTech] findLayer $layer]
  puts [format "CORRELATION RC %s %.4f %.5f" $layer \
    [expr {[est::layer_resistance $db_layer $corner] * 1e-6}] \
    [expr {[est::layer_capacitance $db_layer $corner] * 1e9}]]
}
puts [format "CORRELATION RC signal %.4f %.5f" \
  [expr {[est::wire_signal_resistance $corner] * 1e-6}] \
  [expr {[est::wire_signal_capacitance $corner] * 1e9}]]

# -----------------------------------------------------------------------------
# Endpoint classes
# -----------------------------------------------------------------------------
set kind_memo [dict create]

proc pin_kind {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    return port
  }
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  if {[dict exists $::kind_memo $inst_name]} {
    return [dict get $::kind_memo $inst_name]
  }
  set master_name [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram7* $master_name]} {
    set kind bank
  } elseif {[string match fakeregfile* $master_name]} {
    set kind strip
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} $master_name]} {
    set kind flop
  } else {
    set kind logic
  }
  dict set ::kind_memo $inst_name $kind
  return $kind
}

proc path_class {from to} {
  switch -- "$from $to" {
    "port bank" - "port strip" - "port flop" - "port logic" { return port_input }
    "port port"   { return port_through }
    "bank flop"   { return bank_read }
    "strip flop"  { return strip_read }
    "flop bank"   { return bank_write }
    "flop strip"  { return strip_write }
    "flop flop"   { return flop_to_flop }
    "flop port" - "bank port" - "strip port" { return port_output }
    default       { return other }
  }
}

# -----------------------------------------------------------------------------
# Endpoint table
# -----------------------------------------------------------------------------
set out [open $out_file w]
puts $out "# check corner class endpoint startpoint slack_ps arrival_ps required_ps"

foreach {check delay corner} {setup max slow setup max fast hold min fast hold min slow} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 1e30]
  set skipped 0
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {$start eq "NULL" || $end eq "NULL"} {
      incr skipped
      continue
    }
    set class [path_class [pin_kind $start] [pin_kind $end]]
    puts $out [format "%s %s %s %s %s %.2f %.2f %.2f" $check $corner $class \
      [get_full_name $end] [get_full_name $start] [get_property $path slack] \
      [sta::time_sta_ui [$path data_arrival_time]] [sta::time_sta_ui [$path data_required_time]]]
  }
  if {$skipped > 0.01 * [llength $paths]} {
    puts "CORRELATION FAIL: $skipped of [llength $paths] paths could not be read"
    exit 1
  }
  puts "CORRELATION: $check $corner [llength $paths] endpoints, $skipped unread"
}
# -----------------------------------------------------------------------------
# Path class samples
# -----------------------------------------------------------------------------
# The worst path of an endpoint often starts elsewhere than the class that
# it serves (a bank's read data meets the read mux's select), so each class
# is also timed on its own paths.
set registers {}
foreach pattern {DFF* SDF* ASYNC_DFF*} {
  set registers [concat $registers [get_cells -filter "ref_name =~ $pattern"]]
}
set register_clocks [get_pins -of_objects $registers -filter "direction == input && name == CLK"]
set register_inputs [get_pins -of_objects $registers -filter "direction == input && name != CLK"]
set bank_cells [get_cells u_frame_bank_*.u_mem]
set strip_cells [get_cells u_strip_buffer_*.u_mem]
set samples [list \
  bank_read    [list -from [get_pins -of_objects $bank_cells -filter "name == clk"] -to $register_inputs] \
  strip_read   [list -from [get_pins -of_objects $strip_cells -filter "name == rclk"] -to $register_inputs] \
  bank_write   [list -from $register_clocks -to [get_pins -of_objects $bank_cells -filter "direction == input"]] \
  strip_write  [list -from $register_clocks -to [get_pins -of_objects $strip_cells -filter "direction == input"]] \
  port_input   [list -from [all_inputs -no_clocks]] \
  flop_to_flop [list -from $register_clocks -to $register_inputs]]

foreach {check delay corner} {setup max slow setup max fast hold min fast hold min slow} {
  foreach {class arguments} $samples {
    set paths [find_timing_paths -path_delay $delay -corner $corner {*}$arguments \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
    foreach path $paths {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      if {$start eq "NULL" || $end eq "NULL"} {
        continue
      }
      puts $out [format "sample_%s %s %s %s %s %.2f %.2f %.2f" $check $corner $class \
        [get_full_name $end] [get_full_name $start] [get_property $path slack] \
        [sta::time_sta_ui [$path data_arrival_time]] [sta::time_sta_ui [$path data_required_time]]]
    }
    puts "CORRELATION: sample $check $corner $class [llength $paths] endpoints"
  }
}
close $out

puts "CORRELATION: wrote $out_file"
