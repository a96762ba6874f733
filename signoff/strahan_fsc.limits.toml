# strahan_fsc: targets of the specification

kind = "block"
kit = "asap7"
cells = 96000                          # ceiling: twice the planned 48,000

[timing]
max_delay_ns = 1.0                     # longest bound on a crossing or an asynchronous input

# Clocks

[[timing.clock]]
name = "core_clk"
modes = ["func", "shift", "capture"]   # runs in shift: its controller must see scan_en fall
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pix_clk"
modes = ["func", "shift", "capture"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Port budgets

[[timing.port]]
name = ["pix_data*", "pix_valid", "pix_sof", "pix_trigger", "pix_overflow"]
modes = ["func", "capture"]
input_ns = [0.0, 1.30]
output_ns = [0.0, 1.30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "rd_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "apb_p*"
modes = ["func", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["core_clk", "pix_clk", "apb_clk", "scan_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"                             # tester: scan ports, and every other port in shift
modes = ["shift", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Supply

[limits]
ir_drop_pct = 3

[power]
corner = "SS"
macro_mw.fakeram7_256x256 = 2.5
macro_mw.fakeregfile_128x64 = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Outline, fixed at RTL freeze: 285.66 x 191.70 um from 53% starting utilization

[[goal]]
figure = "die_area_um2"
max = 54762

# Throughput

[[goal]]
figure = "tile_cycles_at_4_lanes"
value = "bench_tile_cycles * bench_lanes / 4"
max = 1031
