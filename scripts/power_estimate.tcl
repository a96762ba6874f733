# =============================================================================
# power_estimate.tcl : workload power of an unrouted database
# =============================================================================

# openroad -exit -no_init scripts/power_estimate.tcl, with ESTIMATE_DB and
# ESTIMATE_ACTIVITY set. The activity is the per-pin table that the sign-off
# power check writes from its netlist simulation of the workload.

source flow/lib/platform.tcl
source flow/strahan_fsc/setup.tcl
source flow/lib/common.tcl

proc fail {message} {
  puts "ESTIMATE FAIL: $message"
  exit 1
}

foreach name {ESTIMATE_DB ESTIMATE_ACTIVITY} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "$name is not set or names no file"
  }
}

# =============================================================================
# Design and activity
# =============================================================================
read_lef $::tech_lef
foreach lef [concat $::cell_lefs $::macro_lefs] {
  read_lef $lef
}
foreach lib [concat [platform_libs SS] $::macro_libs] {
  read_liberty $lib
}
read_db $::env(ESTIMATE_DB)
set ::clock_tree_built 1
flow_read_sdc
flow_set_rc
source flow/$::design/clock.tcl
set_wire_rc -clock -layer $::clock_wire_layer
estimate_parasitics -placement

set_cmd_units -time ns -capacitance pF -resistance kOhm
namespace eval ::so {}
source $::env(ESTIMATE_ACTIVITY)

set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
  incr pins
  if {[lindex [get_property $pin activity] 2] eq "user"} {
    incr annotated
  }
}
if {$annotated < 0.9 * $pins} {
  fail "only $annotated of $pins pins take the workload's activity"
}

# =============================================================================
# Power by group
# =============================================================================
# Macros have a typical view only, which charges every clock edge, so their
# part is an estimate. The specification's fixed addition for the macros is
# not included here.
report_power -digits 4
puts [format "ESTIMATE PASS: %d of %d pins annotated" $annotated $pins]
