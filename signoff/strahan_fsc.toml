# =============================================================================
# strahan_fsc.toml : sign-off configuration of the frame-store slice
# =============================================================================

include = ["signoff/strahan_fsc.limits.toml", "signoff/strahan_fsc.sources.toml"]
design  = "design.json"

# A trial is judged from its own build folder and stage, for example
# -D build=build/t1 -D stage=4_cts with --only power at placement.
[vars]
build = "build/strahan_fsc"
stage = "7_eco"

[files]
synth = "$build/1_synth.v"
odb   = "$build/$stage.odb"
gds   = "$build/$stage.gds"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# =============================================================================
# Crossings
# =============================================================================
# Pixel data, frame, trigger and drop marks cross inside the two-clock strip
# buffers, which the netlist search does not enter. Only the Gray pointers
# beside them are seen.

# strip-buffer pointers
[[crossing]]
scheme = "synchroniser"
from   = ["u_pixel_in.wptr_gray*"]
to     = ["u_strip_reader.u_wptr_sync.stage1_q*"]
reason = "Gray row write pointer, pix to core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_strip_reader.rptr_gray*"]
to     = ["u_pixel_in.u_rptr_sync.stage1_q*"]
reason = "Gray row release pointer, core to pix"

# register handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs_apb.req_toggle*"]
to     = ["u_regs_core.u_req_sync.stage1_q*"]
reason = "request toggle, apb to core"

[[crossing]]
scheme = "qualified"
from   = ["u_regs_apb.req_addr*", "u_regs_apb.req_wdata*", "u_regs_apb.req_write*"]
to     = ["u_regs_core.*"]
reason = "address, data and direction held from the request toggle until its acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs_core.ack_toggle*"]
to     = ["u_regs_apb.u_ack_sync.stage1_q*"]
reason = "acknowledge toggle, core to apb"

[[crossing]]
scheme = "qualified"
from   = ["u_regs_core.ack_rdata*", "u_regs_core.ack_error*"]
to     = ["u_regs_apb.*prdata*", "u_regs_apb.*pslverr*"]
reason = "read data and error flag held from the acknowledge toggle until the next request"

# resets
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "pix_rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "each reset is synchronized into its own domain, and core_rst_n and pix_rst_n into every domain that shares a crossing with theirs; the crossings do not depend on the order in which the copies of one reset assert (specification, section 3.1)"

# In shift and capture the tester holds the resets inactive, and the mode
# constraints hold them so by case analysis.

# test control
[[crossing]]
scheme = "static"
from   = ["scan_en"]
reason = "held by case analysis in every timed mode, and its synchronizer in each clock controller is covered by the capture netlist simulation"

[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out*"]
modes  = ["capture"]
reason = "scan outputs are strobed only in shift, and in capture they show the chains' last flops, which nothing samples"

# =============================================================================
# Scan
# =============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched by location after global placement, on ports that the RTL declares with scan_out tied low"

# =============================================================================
# Structure
# =============================================================================
# BUDGET is the widest writable field (19:0), and registers are word
# addressed, so these inputs are ignored by design (interface, register map).
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
          "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "address bits 1:0 are ignored and write data above bit 19 has no register field"

# =============================================================================
# Goals of release 1.3
# =============================================================================
# Power and area recovery by clock gating (specification, section 16.7).
# The workload at SS, with the macros' part on their typical-only model.
[[goal]]
figure = "power_mw"
max    = 55.0

[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 13.2

[[goal]]
figure = "cell_area_um2"
max    = 5750

[[goal]]
figure = "placed_cells"
max    = 42000

[[goal]]
figure = "hold_slack_ns"
min    = 0.008

[[goal]]
figure = "setup_slack_ns"
min    = 0.020
