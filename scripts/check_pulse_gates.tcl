# =============================================================================
# check_pulse_gates.tcl : gating checks of the capture pulse gates
# =============================================================================

# openroad -exit -no_init -threads 1 scripts/check_pulse_gates.tcl, with
# PULSE_DB, PULSE_SPEF, PULSE_MODE and PULSE_CORNER set, and PULSE_SDC_DIR
# where the mode's SDC is not taken from constraints/

source flow/lib/platform.tcl
source flow/strahan_fsc/setup.tcl
suppress_message STA 1212

set controllers {u_occ_core u_occ_pix}

proc fail {message} {
  puts "PULSE FAIL: $message"
  exit 1
}

foreach name {PULSE_DB PULSE_SPEF PULSE_MODE PULSE_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode   $::env(PULSE_MODE)
set corner $::env(PULSE_CORNER)
set sdc_dir [expr {[info exists ::env(PULSE_SDC_DIR)] ? $::env(PULSE_SDC_DIR) : "constraints"}]
set sdc $sdc_dir/$mode.sdc
foreach file [list $::env(PULSE_DB) $::env(PULSE_SPEF) $sdc] {
  if {![file exists $file]} {
    fail "$mode $corner: no file $file"
  }
}

# =============================================================================
# Views, parasitics and the mode
# =============================================================================
read_lef $::tech_lef
foreach lef [concat $::cell_lefs $::macro_lefs] {
  read_lef $lef
}
foreach lib [concat [platform_libs $corner] $::macro_libs] {
  read_liberty $lib
}
read_db $::env(PULSE_DB)
read_spef $::env(PULSE_SPEF)

set ::clock_tree_built 1
read_sdc $sdc

# =============================================================================
# Gates
# =============================================================================
set gates {}
foreach controller $controllers {
  set found {}
  foreach cell [get_cells -quiet $controller.*] {
    if {[string match ICG* [get_property $cell ref_name]]} {
      lappend found $cell
    }
  }
  if {[llength $found] != 1} {
    fail "$mode $corner: [llength $found] clock gates in $controller, expected 1"
  }
  lappend gates [lindex $found 0]
}

# =============================================================================
# Setup and hold at each enable
# =============================================================================
# The gate latches ENA while its clock is low, and the timer checks ENA
# against the rising clock edge as a clock-gating setup and hold. In func the
# case analysis holds ENA at 1 (gate open), so the timer makes no check and
# the constant is reported as the timer has it. In shift and capture the
# functional clocks run and the gates must be timed, so a missing check
# there counts as a miss.
set misses 0
set held 0
puts ""
puts [format "%-8s %-6s %-28s %-6s %-9s %-8s %9s  %s" mode corner pin check clock arc slack_ps verdict]
foreach gate $gates {
  set gate_name [get_full_name $gate]
  set enable [get_pins $gate_name/ENA]
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -to $enable -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      set values {}
      foreach pin_name {CLK ENA SE} {
        set value [sta::pin_sim_logic_value [get_pins $gate_name/$pin_name]]
        lappend values "$pin_name=$value"
      }
      set enable_value [sta::pin_sim_logic_value [get_pins $gate_name/ENA]]
      if {$mode eq "func" && $enable_value eq "1"} {
        puts [format "%-8s %-6s %-28s %-6s %-9s %-8s %9s  %s" \
          $mode $corner $gate_name/ENA $check - constant - "ENA=1"]
        puts "PULSE HELD $mode $corner $gate_name $check: gate held open by case analysis ([join $values {, }])"
        incr held
        continue
      }
      puts [format "%-8s %-6s %-28s %-6s %-9s %-8s %9s  %s" \
        $mode $corner $gate_name/ENA $check - - - MISS]
      puts "PULSE MISS $mode $corner $gate_name/ENA $check: no check ([join $values {, }])"
      incr misses
      continue
    }
    set end [lindex $ends 0]
    set kind [expr {[$end is_check] ? "library" : ([$end is_gated_clock] ? "inferred" : "other")}]
    set slack [get_property $end slack]
    set clock [get_full_name [get_property $end endpoint_clock]]
    set verdict pass
    if {$kind eq "other" || $slack < 0.0} {
      set verdict MISS
      incr misses
    }
    puts [format "%-8s %-6s %-28s %-6s %-9s %-8s %9.1f  %s" \
      $mode $corner $gate_name/ENA $check $clock $kind $slack $verdict]
  }
}
puts ""

if {$misses > 0} {
  fail "$mode $corner: $misses misses"
}
puts "PULSE PASS: $mode $corner, setup and hold met where a gate switches,\
  $held of [expr {2 * [llength $gates]}] checks held open by case analysis"
