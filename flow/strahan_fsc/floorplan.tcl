# =============================================================================
# floorplan.tcl : strahan_fsc outline, frame-bank wings, strip buffers, pins
# =============================================================================

# =============================================================================
# Outline
# =============================================================================
set bank_cell   fakeram7_256x256
set buffer_cell fakeregfile_128x64

set macro_area 0.0
foreach macro [flow_macros] {
  set master [$macro getMaster]
  set macro_area [expr {$macro_area + [flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
}
set cell_area   [flow_cell_area]
set scan_growth [scan_swap_growth]
set core_width  $::core_width
set core_height $::core_height

# The margin is a multiple of both the row height and the M4 pitch, so banks
# set on the core's south edge have their pins on M4 tracks.
set margin $::core_margin
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
set die_x1  [expr {$core_x1 + $margin}]
set die_y1  [expr {$core_y1 + $margin}]

initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $::site_name
source $::make_tracks

puts [format "FLOORPLAN: cells %.1f um2, scan growth %.1f um2, macros %.1f um2" \
  $cell_area $scan_growth $macro_area]
puts [format "FLOORPLAN: core %.2f x %.2f um, %.1f %% utilization at the start" \
  $core_width $core_height [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]

# Kept on the block for the floorplan check after placement.
set block [flow_block]
odb::dbDoubleProperty_create $block flow_start_cell_area $cell_area
odb::dbDoubleProperty_create $block flow_scan_growth $scan_growth

# =============================================================================
# Frame banks
# =============================================================================
# Two wings on the west and east edges, each two facing pairs stacked from
# the south edge. In each pair the western bank is MY (pins east) and the
# eastern bank R0 (pins west), so both pin edges face the channel and none
# faces the die edge.
#
# The stacked pairs stand bank_gap apart. Abutting, the upper bank's lowest
# read pin (rd_out[0], on M4) came within M4 spacing of the lower bank's
# obstruction, and the router left that violation at all four stacks. The
# gap is a multiple of both the row height and the M4 pitch (2.16 um), so the
# upper banks' pins stay on M4 tracks; a hard blockage keeps its short rows
# empty.
set bank_master  [[ord::get_db] findMaster $bank_cell]
set bank_width   [flow_um [$bank_master getWidth]]
set bank_height  [flow_um [$bank_master getHeight]]
set bank_channel 16.0
set wing_width   [expr {2 * $bank_width + $bank_channel}]

set west_outer_x $core_x0
set west_inner_x [expr {$core_x0 + $bank_width + $bank_channel}]
set east_inner_x [expr {$core_x1 - $wing_width}]
set east_outer_x [expr {$core_x1 - $bank_width}]
set lower_y      $core_y0
set bank_gap     2.16
set upper_y      [expr {$core_y0 + $bank_height + $bank_gap}]

# instance            x              y         orientation
set bank_plan [list \
  u_frame_bank_0.u_mem $west_outer_x $lower_y MY \
  u_frame_bank_1.u_mem $west_inner_x $lower_y R0 \
  u_frame_bank_2.u_mem $west_outer_x $upper_y MY \
  u_frame_bank_3.u_mem $west_inner_x $upper_y R0 \
  u_frame_bank_4.u_mem $east_inner_x $lower_y MY \
  u_frame_bank_5.u_mem $east_outer_x $lower_y R0 \
  u_frame_bank_6.u_mem $east_inner_x $upper_y MY \
  u_frame_bank_7.u_mem $east_outer_x $upper_y R0 \
]

foreach {name x y orient} $bank_plan {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}
foreach bank_x [list $west_outer_x $west_inner_x $east_inner_x $east_outer_x] {
  create_blockage -region [list $bank_x [expr {$upper_y - $bank_gap}] \
    [expr {$bank_x + $bank_width}] $upper_y]
}

# =============================================================================
# Strip buffers
# =============================================================================
# A facing pair at the top of the centre column: buffer 0 MY (pins east),
# buffer 1 R0 (pins west). The band above holds the pixel input registers
# under their pins.
set buffer_master  [[ord::get_db] findMaster $buffer_cell]
set buffer_width   [flow_um [$buffer_master getWidth]]
set buffer_height  [flow_um [$buffer_master getHeight]]
set buffer_channel 16.0
set north_band     10.8
set centre_x       [expr {($core_x0 + $core_x1) / 2.0}]
set buffer_y       [expr {0.048 * floor(($core_y1 - $north_band - $buffer_height) / 0.048)}]

set buffer_plan [list \
  u_strip_buffer_0.u_mem [expr {$centre_x - $buffer_channel / 2 - $buffer_width}] $buffer_y MY \
  u_strip_buffer_1.u_mem [expr {$centre_x + $buffer_channel / 2}]                 $buffer_y R0 \
]

foreach {name x y orient} $buffer_plan {
  place_macro -macro_name $name -location [list [format %.3f $x] $y] -orientation $orient
}

foreach macro [flow_macros] {
  $macro setPlacementStatus FIRM
}

# =============================================================================
# Channels
# =============================================================================
# The channels carry the pins of both facing macros, the pair's read mux and
# the registered write bus. A partial blockage keeps other logic from filling
# them, which would crowd the pins' escape routes.
set channel_density 40
set wing_top [expr {$upper_y + $bank_height}]

foreach channel_x [list [expr {$west_outer_x + $bank_width}] [expr {$east_inner_x + $bank_width}]] {
  create_blockage -region [list $channel_x $lower_y [expr {$channel_x + $bank_channel}] $wing_top] \
    -max_density $channel_density
}
create_blockage -region [list [expr {$centre_x - $buffer_channel / 2}] $buffer_y \
  [expr {$centre_x + $buffer_channel / 2}] [expr {$buffer_y + $buffer_height}]] \
  -max_density $channel_density

# =============================================================================
# Pins
# =============================================================================
# North: pixels 0 to 3 west of centre and 4 to 7 east, over the strip buffer
# that stores them, with the clocks, test and pixel controls at the centre.
set pixel_span  56.0
set centre_span 12.0
set west_pixels [flow_bus pix_data 0 39]
set east_pixels [flow_bus pix_data 40 79]
set north_centre {
  pix_rst_n core_rst_n pix_sof pix_valid
  core_clk pix_clk apb_clk scan_clk
  pix_trigger pix_overflow test_mode scan_en
}
flow_place_pin_row north [expr {$centre_x - $centre_span - $pixel_span}] \
  [expr {$centre_x - $centre_span - 1.0}] $west_pixels
flow_place_pin_row north [expr {$centre_x - $centre_span / 2}] \
  [expr {$centre_x + $centre_span / 2}] $north_centre
flow_place_pin_row north [expr {$centre_x + $centre_span + 1.0}] \
  [expr {$centre_x + $centre_span + $pixel_span}] $east_pixels

# South: readout at the centre, APB west of it, within the centre column.
set column_x0 [expr {$west_inner_x + $bank_width + $::macro_halo}]
set readout_pins [concat rd_ready rd_valid rd_last [flow_bus rd_data 0 63]]
set apb_pins [concat apb_rst_n apb_psel apb_penable apb_pwrite apb_pready apb_pslverr \
  [flow_bus apb_paddr 0 11] [flow_bus apb_pwdata 0 31] [flow_bus apb_prdata 0 31]]
flow_place_pin_row south [expr {$centre_x - 24.0}] [expr {$centre_x + 24.0}] $readout_pins
flow_place_pin_row south [expr {$column_x0 + 2.0}] [expr {$centre_x - 26.0}] $apb_pins

# West and east: scan ports in the band above the bank wings.
set chains [scan_chain_count]
set scan_y0 [expr {$wing_top + 2.0}]
set scan_y1 [expr {$core_y1 - 2.0}]
flow_place_pin_row west $scan_y0 $scan_y1 [flow_bus scan_in 0 [expr {$chains - 1}]]
flow_place_pin_row east $scan_y0 $scan_y1 [flow_bus scan_out 0 [expr {$chains - 1}]]
