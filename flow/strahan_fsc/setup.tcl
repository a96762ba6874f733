# =============================================================================
# setup.tcl : strahan_fsc settings by flow stage
# =============================================================================

set ::design strahan_fsc

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
# The package goes first, then every other unit in name order. make passes
# the same list in RTL_FILES.
set ::rtl_package rtl/fsc_pkg.sv
if {[info exists ::env(RTL_FILES)] && $::env(RTL_FILES) ne ""} {
  set ::rtl_files $::env(RTL_FILES)
} else {
  set ::rtl_files [list $::rtl_package]
  foreach file [lsort [glob -nocomplain rtl/*.sv]] {
    if {$file ne $::rtl_package} {
      lappend ::rtl_files $file
    }
  }
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
set ::macro_cells {fakeram7_256x256 fakeregfile_128x64}
set ::macro_lefs {}
set ::macro_libs {}
foreach cell $::macro_cells {
  lappend ::macro_lefs $::platform_dir/lef/$cell.lef
  lappend ::macro_libs $::platform_dir/lib/NLDM/$cell.lib
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The flow SDC leaves test_mode and scan_en free, so every mode's paths are
# repaired together.
if {[info exists ::env(FLOW_SDC)] && $::env(FLOW_SDC) ne ""} {
  set ::flow_sdc $::env(FLOW_SDC)
} else {
  set ::flow_sdc constraints/flow.sdc
}

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
set ::synth_period_ps      1000

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The outline of releases 1.1 and 1.2, sized at RTL freeze from 53%
# starting utilization. It stays fixed, with its pin shapes and order,
# whatever the cell count.
set ::core_width           281.34
set ::core_height          187.38
set ::core_margin          2.16
set ::core_utilization_max 0.56
set ::macro_halo           2.0
set ::pin_layer_h          M4
set ::pin_layer_v          M5
set ::tap_distance         25
set ::max_routing_layer    M7
set ::min_routing_layer    M2

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set ::scan_max_chain       300
set ::scan_exclude         {u_occ_core.* u_occ_pix.* u_*_rst_*}
set ::scan_sync_first      {*stage1_q*}
set ::scan_band_um         10.0
set ::scan_clocks          {core_clk pix_clk apb_clk scan_clk}
set ::scan_test_clock      scan_clk

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set ::place_density        0.62
set ::setup_slack_margin   0.0

# Electrical repair keeps margin, because routed wires are longer than the
# placement estimate. Without it a routed trial read slews up to 0.62 ns at
# sign-off, against the 0.32 ns limit that repair had met.
set ::slew_margin_pct      25
set ::cap_margin_pct       20
set ::slvt_limit_pct       35
