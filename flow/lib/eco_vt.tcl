# =============================================================================
# eco_vt.tcl : leakage recovery on the ECO's last routed database
# =============================================================================
#
# Runs after the ECO's last repair pass, on its routed database and its own
# extraction (ECO_INPUT). Logic cells with setup slack to spare move one
# threshold voltage up on the same layout (scripts/eco_vt_recover.tcl), so
# no cell moves and no wire changes, and the extraction stays valid. The
# clock network is left alone. Writes 7_eco_route.odb, from which the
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
vt_recover $::eco_vt_threshold_ps $::eco_vt_floor_ps $::eco_vt_slew_ps 1000

flow_report_timing eco_end
flow_write_stage 7_eco_route
