# =============================================================================
# flow.sdc : every mode at once, for synthesis and repair
# =============================================================================

# test_mode and scan_en are left free, so one session sees the paths of func,
# shift and capture, the hold side of the scan chains included. Sign-off times
# each mode from its own file. Source this file again after the clock tree,
# with ::clock_tree_built set, so that the port budgets follow the tree.

# =============================================================================
# Clocks
# =============================================================================
create_clock -name core_clk -period 1000  [get_ports core_clk]
create_clock -name pix_clk  -period 2000  [get_ports pix_clk]
create_clock -name apb_clk  -period 10000 [get_ports apb_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# test_mode and scan_en are static within each mode. They take a virtual
# clock of their own, so that the controllers' synchronizers, which only they
# feed, count as constrained.
create_clock -name test_control -period 10000

set_clock_uncertainty -setup 30  [get_clocks core_clk]
set_clock_uncertainty -setup 60  [get_clocks pix_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {core_clk pix_clk apb_clk scan_clk}]
}

# scan_clk meets the functional clocks only at the clock muxes. The paths
# that it shares with core_clk in capture are the same wires as the APB
# crossings below, which are bounded without regard to clock latency.
set_clock_groups -logically_exclusive -group scan_clk -group {core_clk pix_clk apb_clk}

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

set pix_outside  [at_mean_arrival pix_clk]
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival apb_clk]
set scan_outside [at_mean_arrival scan_clk]

# pixel port
set_input_delay  {*}$pix_outside -max 1300 $pixel_inputs
set_input_delay  {*}$pix_outside -min 0    $pixel_inputs
set_output_delay {*}$pix_outside -max 1300 $pixel_outputs
set_output_delay {*}$pix_outside -min 0    $pixel_outputs

# readout port
set_input_delay  {*}$core_outside -max 450 $readout_inputs
set_input_delay  {*}$core_outside -min 0   $readout_inputs
set_output_delay {*}$core_outside -max 450 $readout_outputs
set_output_delay {*}$core_outside -min 0   $readout_outputs

# APB
set_input_delay  {*}$apb_outside -max 4500 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# tester, in shift and capture
set tester_inputs  [concat $pixel_inputs $readout_inputs $apb_inputs]
set tester_outputs [concat $pixel_outputs $readout_outputs $apb_outputs]
set_input_delay  {*}$scan_outside -max 4500 -add_delay $tester_inputs
set_input_delay  {*}$scan_outside -min 0    -add_delay $tester_inputs
set_output_delay {*}$scan_outside -max 4500 -add_delay $tester_outputs
set_output_delay {*}$scan_outside -min 0    -add_delay $tester_outputs

# scan chains
set_input_delay  {*}$scan_outside -max 4500 $scan_inputs
set_input_delay  {*}$scan_outside -min 0    $scan_inputs
set_output_delay {*}$scan_outside -max 4500 $scan_outputs
set_output_delay {*}$scan_outside -min 0    $scan_outputs

# =============================================================================
# Resets
# =============================================================================
# The reset ports are asynchronous. With test_mode free they reach the reset
# synchronizers and, through the test_mode bypass, the synchronous reset of
# every register, so the whole path is bounded instead of timed against a
# clock.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# In func the synchronizers retime the release, and in shift and capture the
# tester holds the resets inactive, so no hold is repaired on them.
set_false_path -hold -from $reset_ports

# =============================================================================
# Test control
# =============================================================================
set_input_delay -clock test_control -max 0 $test_ports
set_input_delay -clock test_control -min 0 $test_ports

# The fall of scan_en reaches the capture pulses through the controllers'
# synchronizers, cycles later, and both controls also feed clock gates and
# muxes, so their paths are bounded instead of timed against a clock. The
# bound is the shift mode's: the tester drives them on scan_clk 4.5 ns into
# its 10 ns period, less 300 ps of uncertainty. In func and capture they are
# static. A 1 ns bound here made repair buffer the 6,100 scan enables as if
# they switched at core_clk.
set_max_delay 5200 -ignore_clock_latency -from $test_ports
# Both change only while scan_clk is stopped low and the controllers' gates
# are closed, so no register is clocked while they settle.
set_false_path -hold -from $test_ports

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
# qualifies.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The toggle's synchronizer resolves the hold side, and the fields are held.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# core to apb: the acknowledge toggle and the read data that it qualifies.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# The toggle's synchronizer resolves the hold side, and the data is held.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
