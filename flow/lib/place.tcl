# =============================================================================
# place.tcl : repair, legalization and timing repair at placement
# =============================================================================

source flow/lib/common.tcl

flow_read_stage 3_2_scan.odb
source flow/$::design/place.tcl

# Synthesis leaves one tie-high cell for the whole block. It held the set
# pins of all the reset synchronizers at a slew of 7.5 ns, so each load gets
# a tie of its own beside it.
repair_tie_fanout -separation 1.0 [join $::tie_hi_cell /]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------
place_pre_legalize
repair_design -slew_margin $::slew_margin_pct -cap_margin $::cap_margin_pct
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Setup repair
# -----------------------------------------------------------------------------
# Both corners are loaded, so setup is repaired at the slow one. Hold waits
# for the clock tree, since ideal clocks would place hold buffers that the
# tree's skew then makes wrong.
repair_timing -setup -setup_margin $::setup_slack_margin -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

flow_write_stage 3_3_place

flow_report_timing place
