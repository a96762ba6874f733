# =============================================================================
# eco_vt.tcl : leakage recovery on the ECO's last routed database
# =============================================================================
#
# Runs after the ECO's last repair pass, on its routed database and its own
# extraction (ECO_INPUT). Every change here is a swap between threshold
# voltages of one layout (scripts/eco_vt_recover.tcl), so no cell moves and
# no wire changes, and the extraction stays valid: drivers of nets whose
# slew is over the limit less a margin move one down, cells on paths under
# the hold target move one up, and then logic cells with setup slack to
# spare move one up for leakage. The clock network is left alone. Writes 7_eco_route.odb, from which the
# final views are written.

source flow/lib/common.tcl

set eco_input $::env(ECO_INPUT)
set ::clock_tree_built 1
flow_read_stage $eco_input.odb
source flow/$::design/clock.tcl
source flow/$::design/route.tcl
source flow/$::design/eco.tcl
route_setup
foreach corner [dict keys $::corners] {
  read_spef -corner $corner $::build_dir/$eco_input.spef
}
flow_report_timing eco_vt_start

source scripts/eco_vt_recover.tcl
# Slew and hold that the last routing left, by swaps on the same layout
vt_repair_slew $::eco_vt_slew_limit_ps
vt_repair_hold $::eco_hold_margin_ps $::eco_vt_floor_ps $::eco_vt_hold_slew_ps
# Leakage
vt_recover $::eco_vt_threshold_ps $::eco_vt_floor_ps $::eco_vt_slew_ps 1000
# What is left, for the log: the sign-off command judges
set over [vt_slew_over $::eco_vt_slew_limit_ps]
puts [format "VT: end: %d drivers over %.0f ps, worst hold %.1f ps, worst setup %.1f ps" \
  [llength $over] $::eco_vt_slew_limit_ps \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]

flow_report_timing eco_end
flow_write_stage 7_eco_route
