# =============================================================================
# strahan_fsc_eco1.toml : sign-off of release 1.2, metal-only ECO
# =============================================================================

include = ["signoff/strahan_fsc.limits.toml", "signoff/strahan_fsc.sources.toml"]
name    = "strahan_fsc_eco1"
design  = "build/strahan_fsc_eco1/design.json"

# The patched RTL, bench and model are a copy that make patches, and the
# ECO's database is built from the 1.1 final database of the same build.
[files]
synth = "build/strahan_fsc_eco1/1_synth.v"
odb   = "build/strahan_fsc_eco1/8_eco1.odb"
gds   = "build/strahan_fsc_eco1/8_eco1.gds"

# =============================================================================
# Metal-only change
# =============================================================================
[frozen]
start  = "build/strahan_fsc/7_eco.odb"
keep   = ["base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.2 changes only the wiring on M1 to M4 and vias V1 to V3; every cell, fill, clock tree cell and pin stays as 1.1 placed it"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# nets whose pins the change moves: 16 of 1.1 (5 of them spare tie nets) and 8 new
[[goal]]
figure = "nets_rerouted"
max    = 24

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
to     = ["u_regs_core.*", "spare_u_allocator_00_dffhqn"]
reason = "address, data and direction held from the request toggle until its acknowledge; the spare flop holds STATUS.ABORTED, which the write of STATUS clears"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs_core.ack_toggle*"]
to     = ["u_regs_apb.u_ack_sync.stage1_q*"]
reason = "acknowledge toggle, core to apb"

[[crossing]]
scheme = "qualified"
from   = ["u_regs_core.ack_rdata*"]
to     = ["u_regs_apb.*prdata*"]
reason = "read data held from the acknowledge toggle until the next request"

# resets
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "pix_rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "each reset is synchronized into its own domain and into every domain that shares a crossing with it"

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
