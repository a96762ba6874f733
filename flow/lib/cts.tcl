# =============================================================================
# cts.tcl : clock tree, timing repair against the built tree
# =============================================================================

source flow/lib/common.tcl

flow_read_stage 3_3_place.odb
source flow/$::design/clock.tcl

set_wire_rc -clock -layer $::clock_wire_layer
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------
# Each skipped net is reported by name.
suppress_message CTS 44

clock_pre_tree
clock_tree_synthesis {*}[clock_tree_args]
flow_report cts_tree.rpt { report_cts }
clock_post_tree

# -----------------------------------------------------------------------------
# Chain order by clock arrival
# -----------------------------------------------------------------------------
# Each chain's windows are ordered latest clock first, so that a chain step
# rarely captures on a later clock than it launches on (scan_reorder.tcl).
source scripts/scan_insert.tcl
source scripts/scan_reorder.tcl
scan_reorder_by_clock $::reports_dir $::scan_reorder_window
clock_settle

# -----------------------------------------------------------------------------
# Port budgets and repair
# -----------------------------------------------------------------------------
# The SDC is read again with the tree built, so that clocks are propagated
# and the port delays count from the registers' mean clock arrival. Setup
# is repaired at the slow corner. Hold waits for the global routes, where
# each endpoint class has its own margin.
set ::clock_tree_built 1
flow_read_sdc
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
flow_report_timing cts_pre_repair

repair_design -slew_margin $::slew_margin_pct -cap_margin $::cap_margin_pct
repair_timing -setup -setup_margin $::setup_slack_margin -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

clock_apply_ndr

flow_write_stage 4_cts

flow_report_timing cts
flow_report cts_clock_skew.rpt {
  report_clock_latency -clocks {core_clk pix_clk apb_clk scan_clk}
  report_clock_skew -setup
  report_clock_skew -hold
}
flow_report cts_clock_gates.rpt { clock_report_gates }

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------
# Last, so that the reports above stand when it fails the stage
clock_check_macros
