# ----------------------------------------------------------------------------
# wfq_sched.toml
# Sign-off configuration of the flat block
# ----------------------------------------------------------------------------

include = "signoff/wfq_sched.limits.toml"
design  = "design.json"
patience = 3

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/synth/wfq_sched.v"
def   = "build/flow/results/asap7/wfq_sched/base/3_place.def"
gds   = "build/flow/final/wfq_sched.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/wfq_sched.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wfq_sched.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros, with the project's own models written from their Liberty pins
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------
# Scan data in functional mode is timed like the queue-manager ports.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]

# The neighbouring block's flop or buffer
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4
