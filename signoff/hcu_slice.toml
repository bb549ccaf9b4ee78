# ============================================================================
# hcu_slice.toml : sign-off configuration of the hcu_slice partition
# ============================================================================

include = "signoff/hcu_slice.limits.toml"
design  = "designs/hcu_slice.json"

[files]
synth = "build/hcu_slice/1_synth.v"
odb   = "build/hcu_slice/7_final.odb"
gds   = "build/hcu_slice/7_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/hcu_slice.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/hcu_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hcu_slice.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

# ---------------------------------------------------------------- spine links
[[timing.port]]
name      = "upd_*"
input_ns  = [0.0, 0.588]
output_ns = [-0.040, 0.588]

[[timing.port]]
name      = "cmd_*"
input_ns  = [0.0, 0.588]
output_ns = [-0.040, 0.588]

[[timing.port]]
name      = "rdo_*"
input_ns  = [0.0, 0.588]
output_ns = [-0.040, 0.588]

[[timing.port]]
name      = "evt_*"
output_ns = [-0.040, 0.588]

[[timing.port]]
name      = "bist_fail"
output_ns = [-0.040, 0.588]

[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.588]

# ---------------------------------------------------------------- test port
[[timing.port]]
name      = "scan_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.750]
output_ns = [0.0, 0.750]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.3]

# ============================================================================
# Slice bench
# ============================================================================

# The top's bench feeds the slice through the spine's six-cycle credit loop,
# and none of its runs fills the last slot of the input queue. This bench
# spends each credit in the cycle after it returns.
[[extra_bench]]
top      = "hcu_slice_tb"
files    = ["tb/fakeregfile_128x64.sv", "tb/hcu_slice_tb.sv"]
plusargs = ["+test=queue_full", "+test=queue_full +seed=2", "+test=random +seed=1", "+test=random +seed=2"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

# ============================================================================
# Test logic
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched by location after global placement. The scan ports stand in the RTL with their outputs tied low."

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload"
