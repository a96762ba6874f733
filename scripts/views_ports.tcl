# =============================================================================
# views_ports.tcl : worst slack and port slack, one mode and corner
# =============================================================================

source flow/lib/platform.tcl
source flow/strahan_fsc/setup.tcl
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}

proc fail {message} {
  puts "VIEWS FAIL: $message"
  exit 1
}

set corner $::env(VIEWS_CORNER)
set report $::env(VIEWS_REPORT)

# =============================================================================
# Netlist, parasitics and constraints
# =============================================================================
# In openroad the LEF goes first, so that the sign-off helper finds the
# macros and leaves them out of the mean clock arrival.
if {[info commands ::ord::get_db] ne ""} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}
# OpenSTA passes no rising edge through a clock gate whose ENA or SE is held
# at 1. The controllers' gates have ENA held at 1 in func, and every macro
# and register gate has SE held at 1 in shift, so the registers and macros
# behind them would go untimed. Sign-off times them, so each sequential
# library is read from a run-time copy whose gate arc has no condition, which
# covers every ICG master, and the mean clock arrival counts the same
# registers as there.
file mkdir $::env(VIEWS_LIB_DIR)
foreach lib [concat [platform_libs $corner] $::macro_libs] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set handle [open $lib r]
    set text [read $handle]
    close $handle
    set pattern {(timing_type : combinational_fall;)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";}
    if {[regsub -all $pattern $text {\1} text] == 0} {
      fail "$corner: no clock gate condition in $lib"
    }
    set lib [file join $::env(VIEWS_LIB_DIR) [pid]_[file tail $lib]]
    set handle [open $lib w]
    puts -nonewline $handle $text
    close $handle
  }
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::design
read_spef $::env(VIEWS_SPEF)

if {$::env(VIEWS_FLOW) eq "1"} {
  set ::clock_tree_built 1
}
read_sdc -echo $::env(VIEWS_SDC)

# =============================================================================
# Registers' clock arrival, as the sign-off helper ranks them
# =============================================================================
# The written SDC takes the register nearest the mean at every corner from
# these files, one a corner, so that it counts with sign-off's own timing of
# each corner.
if {[info exists ::env(VIEWS_ARRIVALS)]} {
  set handle [open $::env(VIEWS_ARRIVALS) w]
  set clocks {}
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock pin
    puts $handle "chosen $clock $pin"
    lappend clocks $clock
  }
  foreach clock [lsort -unique $clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    if {[dict size $means] != 1} {
      fail "$corner: no single mean clock arrival of $clock"
    }
    puts $handle [format "mean %s %.6e" $clock [lindex [dict values $means] 0]]
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $rising $name]} {
        puts $handle [format "arrival %s %s %.6e" $clock [sta::get_full_name $pin] \
          [lindex [dict values [dict get $rising $name]] 0]]
      }
    }
  }
  close $handle
}

# =============================================================================
# Slack
# =============================================================================
# internal seconds, or a property already in the user unit
proc slack {value {internal 1}} {
  if {![string is double -strict $value] || abs($value) > 1e10} {
    return none
  }
  if {$internal} {
    set value [sta::time_sta_ui $value]
  }
  if {abs($value) > 1e6} {
    return none
  }
  return [format %.2f $value]
}

set handle [open $report w]
puts $handle "corner $corner"
puts $handle "setup [slack [sta::worst_slack_cmd max]]"
puts $handle "hold [slack [sta::worst_slack_cmd min]]"

# register inputs left untimed, such as behind a gate that passes no edge
set untimed 0
set registers [all_registers -data_pins]
foreach pin $registers {
  if {[slack [get_property $pin slack_max] 0] eq "none"} {
    incr untimed
  }
}
puts $handle "untimed $untimed of [llength $registers]"

# An input with no load reads as an endpoint in sta, though not in openroad.
foreach port [get_ports *] {
  set name [get_full_name $port]
  set net [get_nets -quiet $name]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] == 0} {
    puts $handle "port $name open open"
    continue
  }
  puts $handle "port $name [slack [get_property $port slack_max] 0] [slack [get_property $port slack_min] 0]"
}
close $handle
puts "VIEWS: $corner ports [llength [get_ports *]], register inputs untimed $untimed of [llength $registers]"
