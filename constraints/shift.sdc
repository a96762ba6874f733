# =============================================================================
# shift.sdc : scan shift constraints, times in ps
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================
create_clock -name core_clk -period 1000  [get_ports core_clk]
create_clock -name pix_clk  -period 2000  [get_ports pix_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30  [get_clocks core_clk]
set_clock_uncertainty -setup 60  [get_clocks pix_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# =============================================================================
# Mode
# =============================================================================
# Scan shift: every domain runs on scan_clk through its clock mux.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its SI input.
set_case_analysis 1 [get_ports scan_en]

# The tester holds the three resets inactive from the first shift to the
# last capture. test_mode takes the reset ports past the synchronizers to
# the synchronous reset of every register, so a reset edge here would reach
# every flop at once with no synchronizer, and is not part of the protocol.
set_case_analysis 1 [get_ports {core_rst_n pix_rst_n apb_rst_n}]

# core_clk and pix_clk keep running in shift, so that each controller sees
# scan_en fall on its own clock. The muxes' select, held at 1 by the two
# cases above, keeps them off every register but the controllers' own, and
# their pulse gates are timed here as in capture.

# =============================================================================
# Ports
# =============================================================================
set clock_ports     [get_ports {core_clk pix_clk apb_clk scan_clk}]
set reset_ports     [get_ports {core_rst_n pix_rst_n apb_rst_n}]
set test_ports      [get_ports {test_mode scan_en}]
set scan_inputs     [get_ports scan_in*]
set scan_outputs    [get_ports scan_out*]
set pixel_inputs    [get_ports {pix_data* pix_valid pix_sof pix_trigger}]
set pixel_outputs   [get_ports pix_overflow]
set readout_inputs  [get_ports rd_ready]
set readout_outputs [get_ports {rd_data* rd_valid rd_last}]
set apb_inputs      [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs     [get_ports {apb_prdata* apb_pready apb_pslverr}]

# drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \
  [concat $reset_ports $test_ports $scan_inputs $pixel_inputs $readout_inputs $apb_inputs]

# loads, the tester's on every output
set_load 5 [concat $pixel_outputs $readout_outputs $apb_outputs $scan_outputs]

# =============================================================================
# On-chip variation
# =============================================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# macros, typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# =============================================================================
# Port budgets, from the mean clock arrival at the port registers
# =============================================================================
source /opt/signoff/sdc.tcl

# tester, on every port that switches
set tester_inputs  [concat $scan_inputs $pixel_inputs $readout_inputs $apb_inputs]
set tester_outputs [concat $scan_outputs $pixel_outputs $readout_outputs $apb_outputs]

set scan_outside [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_outside -max 4500 $tester_inputs
set_input_delay  {*}$scan_outside -min 0    $tester_inputs
set_output_delay {*}$scan_outside -max 4500 $tester_outputs
set_output_delay {*}$scan_outside -min 0    $tester_outputs

