# =============================================================================
# func.sdc : functional mode constraints, times in ps
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================
create_clock -name core_clk -period 1000  [get_ports core_clk]
create_clock -name pix_clk  -period 2000  [get_ports pix_clk]
create_clock -name apb_clk  -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 30  [get_clocks core_clk]
set_clock_uncertainty -setup 60  [get_clocks pix_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold  8   [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# =============================================================================
# Mode
# =============================================================================
# Functional mode: the clock controllers pass the functional clocks and every
# scan flop takes its D input.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]

# Scan inputs are read only through SI, which scan_en deselects here, so they
# are held to keep the timer off paths that no flop samples.
set_case_analysis 0 [get_ports scan_in*]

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

# loads
set_load 3 $pixel_outputs
set_load 5 [concat $readout_outputs $apb_outputs $scan_outputs]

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

# pixel port
set pix_outside [at_mean_arrival pix_clk]
set_input_delay  {*}$pix_outside -max 1300 $pixel_inputs
set_input_delay  {*}$pix_outside -min 0    $pixel_inputs
set_output_delay {*}$pix_outside -max 1300 $pixel_outputs
set_output_delay {*}$pix_outside -min 0    $pixel_outputs

# readout port
set core_outside [at_mean_arrival core_clk]
set_input_delay  {*}$core_outside -max 450 $readout_inputs
set_input_delay  {*}$core_outside -min 0   $readout_inputs
set_output_delay {*}$core_outside -max 450 $readout_outputs
set_output_delay {*}$core_outside -min 0   $readout_outputs

# APB
set apb_outside [at_mean_arrival apb_clk]
set_input_delay  {*}$apb_outside -max 4500 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# scan_out is the AND of test_mode and its chain, so it is constant here

# =============================================================================
# Resets
# =============================================================================
# The reset ports are asynchronous. Here they reach the asynchronous clear of
# their own domain's synchronizer and of the copies in the domains that share
# a crossing with them, past the test_mode bypass that case analysis holds
# off. Each path is bounded, and the skew between two paths of one reset is
# not: no crossing depends on the order in which the copies assert.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# Each synchronizer retimes the release on its own clock, so removal at
# their asynchronous pins is left unchecked.
set_false_path -hold -from $reset_ports

# =============================================================================
# Crossings
# =============================================================================
# pix to core: the Gray row write pointer into the strip reader's
# synchronizer. One core cycle bounds the skew between its bits.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks core_clk]
# The pointer's synchronizer resolves the hold side.
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks core_clk]

# core to pix: the Gray release pointer into the pixel input's synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pix_clk]
# The pointer's synchronizer resolves the hold side.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pix_clk]

# apb to core: the request toggle and the address, data and direction that it
# qualifies. The held fields settle within one core cycle, ahead of the
# synchronized toggle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The toggle's synchronizer resolves the hold side, and the fields are held.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# core to apb: the acknowledge toggle and the read data that it qualifies.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# The toggle's synchronizer resolves the hold side, and the data is held.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
