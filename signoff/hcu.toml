# ============================================================================
# hcu.toml : sign-off configuration of the hcu top level
# ============================================================================

include = "signoff/hcu.limits.toml"
design  = "designs/hcu.json"

[files]
synth = "build/hcu/1_synth.v"
odb   = "build/hcu/7_final.odb"
gds   = "build/hcu/7_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/hcu.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/hcu.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hcu.sdc"]

# ---------------------------------------------------------------- functional ports in shift
[[timing.port]]
name      = "lane_*"
modes     = ["shift"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name      = "color_*"
modes     = ["shift"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name      = "rdo_*"
modes     = ["shift"]
input_ns  = [0.0, 0.645]
output_ns = [0.0, 0.645]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# ---------------------------------------------------------------- test port budgets
[[timing.port]]
name      = "scan_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name     = "test_mode"
modes    = ["func", "bist"]
input_ns = [0.0, 0.470]

[[timing.port]]
name     = "test_mode"
modes    = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name     = "rst_n"
modes    = ["shift"]
input_ns = [0.0, 4.0]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[[macro]]
name = "hcu_slice"
lef  = "build/hcu_slice/hcu_slice.lef"
gds  = "build/hcu_slice/7_final.gds"
lib  = { slow = "build/hcu_slice/hcu_slice_SS.lib", typical = "build/hcu_slice/hcu_slice_TT.lib", fast = "build/hcu_slice/hcu_slice_FF.lib" }

# ============================================================================
# Test logic and reset
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched by location after global placement. The scan ports stand in the RTL with their outputs tied low."

[[allow]]
what   = "unread_input"
names  = [
    "reg_wdata[3]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]",
    "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]",
    "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]",
    "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]",
    "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"
]
reason = "Only CONTROL bits 0 to 2 and STATUS bits 1, 2, 4 and 5 can be written (interface specification, Section 4.2). The other write data bits are ignored and have no register behind them."

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so in shift rst_n is a synchronous input timed on its input delay."

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
stages = 2
reason = "rst_n is asserted asynchronously and released through the two-stage synchronizer in the spine."

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload"
