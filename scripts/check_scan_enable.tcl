# =============================================================================
# check_scan_enable.tcl : scan_en fall against the first capture pulse
# =============================================================================

# openroad -exit -no_init -threads 1 scripts/check_scan_enable.tcl, with
# ENABLE_DB, ENABLE_SPEF and ENABLE_CORNER set

source flow/lib/platform.tcl
source flow/strahan_fsc/setup.tcl
suppress_message STA 1212

proc fail {message} {
  puts "ENABLE FAIL: $message"
  exit 1
}

foreach name {ENABLE_DB ENABLE_SPEF ENABLE_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(ENABLE_CORNER)
foreach file [list $::env(ENABLE_DB) $::env(ENABLE_SPEF)] {
  if {![file exists $file]} {
    fail "$corner: no file $file"
  }
}

# =============================================================================
# Views and parasitics
# =============================================================================
read_lef $::tech_lef
foreach lef [concat $::cell_lefs $::macro_lefs] {
  read_lef $lef
}
foreach lib [concat [platform_libs $corner] $::macro_libs] {
  read_liberty $lib
}
read_db $::env(ENABLE_DB)
read_spef $::env(ENABLE_SPEF)

# =============================================================================
# Budget
# =============================================================================
# Every timed mode holds scan_en by case analysis, so its fall into capture
# is timed here without an SDC. Each controller resolves the fall in two
# synchronizer stages and an edge register, and its gate passes the first
# pulse on the third edge after the one that samples scan_en. The fall must
# therefore reach every SE pin of the domain within three periods of its
# clock, less the setup of the synchronizer's first stage and of the SE pin,
# taken as 100 ps together. The controller's own delay to its synchronizer
# and the later clock at the registers are left out, which makes the budget
# short by about 0.4 ns.
set periods [expr {[info exists ::env(ENABLE_PERIODS)] ? $::env(ENABLE_PERIODS) : 3}]
set setup_ps 100.0
set domains {
  core_clk u_occ_core 1000.0
  pix_clk  u_occ_pix  2000.0
  scan_clk -          -
}

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports scan_en]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Registers are sorted by the clock port that their clock pin traces back
# to, through the controllers' muxes, with the case analysis of capture.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
foreach {clock controller period} $domains {
  create_clock -name $clock -period 1000 [get_ports $clock]
}
set_propagated_clock [all_clocks]
sta::find_timing 1

set se_pins [get_pins -hierarchical */SE]
set by_domain [dict create]
foreach pin $se_pins {
  set inst [get_property $pin full_name]
  set inst [string range $inst 0 [expr {[string last / $inst] - 1}]]
  set clock_pin [get_pins -quiet $inst/CLK]
  if {$clock_pin eq ""} {
    continue
  }
  set clocks [get_property $clock_pin clocks]
  if {[llength $clocks] != 1} {
    fail "$corner: $inst ([get_property [get_cells $inst] ref_name]) has [llength $clocks] clocks in capture"
  }
  dict lappend by_domain [get_full_name [lindex $clocks 0]] $pin
}
unset_case_analysis [get_ports scan_en]

# =============================================================================
# Arrival at the SE pins
# =============================================================================
puts ""
puts [format "%-9s %-7s %6s %-48s %11s %10s  %s" clock corner pins latest arrival_ps budget_ps verdict]
set misses 0
foreach {clock controller period} $domains {
  if {![dict exists $by_domain $clock]} {
    fail "$corner: no scan flop on $clock"
  }
  set pins [dict get $by_domain $clock]
  set paths [find_timing_paths -from [get_ports scan_en] -to $pins -unconstrained \
    -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] != 1} {
    fail "$corner: no path from scan_en to the SE pins on $clock"
  }
  set path [lindex $paths 0]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set latest [get_full_name [get_property $path endpoint]]
  # The APB domain runs on scan_clk in capture, which the tester holds
  # low, so it has no pulse to meet.
  if {$controller eq "-"} {
    puts [format "%-9s %-7s %6d %-48s %11.1f %10s  %s" $clock $corner [llength $pins] $latest $arrival - "no pulse"]
    continue
  }
  set budget [expr {$periods * $period - $setup_ps}]
  set verdict pass
  if {$arrival > $budget} {
    set verdict MISS
    incr misses
  }
  puts [format "%-9s %-7s %6d %-48s %11.1f %10.1f  %s" $clock $corner [llength $pins] $latest $arrival $budget $verdict]
}
puts ""

if {$misses > 0} {
  fail "$corner: scan_en reaches $misses domains after their first capture pulse"
}
puts "ENABLE PASS: $corner, scan_en reaches every SE pin before its domain's first capture pulse"
