# ----------------------------------------------------------------------------
# wfq_sched.toml
# Sign-off configuration of the flat block
# ----------------------------------------------------------------------------

# The feed points under the bump pads are written from the final DEF by
# scripts/feed_points.py (make feed-points).
include = ["signoff/wfq_sched.limits.toml", "signoff/feed_points.toml"]
design  = "design.json"
patience = 3

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/synth/wfq_sched.v"
def   = "build/flow/results/asap7/wfq_sched/base/6_final.def"
gds   = "build/flow/results/asap7/wfq_sched/base/6_final.gds"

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

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk, and the asynchronous resets
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.core_ack", "u_ring.ring_req"]
reason = "four-phase request and acknowledge levels, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.first_stage", "u_ring_reset_sync.reset"]
reason = "ring reset pin, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.first_stage", "u_core_reset_sync.reset"]
reason = "core reset pin, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.reset", "u_ring_reset_sync.reset"]
reason = "each domain's reset state, seen by the other domain through a synchronizer so that it holds its side of the handshake idle"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.core_refused", "u_ring.core_rdata"]
reason = "read data and refusal flag held by the core until the request falls, taken by the ring side only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.request_write", "u_ring.request_data", "u_ring.request_target", "u_ring.request_flow"]
reason = "ring request held by the ring side until the acknowledge, taken by the core only after the synchronized request level"
