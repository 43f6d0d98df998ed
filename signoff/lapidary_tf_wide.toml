# ============================================================================
# lapidary_tf_wide.toml : sign-off of the two-slot derivative
# ============================================================================

include = "signoff/lapidary_tf_wide.limits.toml"
design  = "designs/lapidary_tf_wide.json"

[files]
synth = "build/flow_wide/synth/lapidary_tf.v"
def   = "build/flow_wide/final.def"
gds   = "build/flow_wide/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lapidary_tf.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lapidary_tf.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The layer-share set also runs with the workload's checks, so the run that
# gives the activity is named in full.
[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched in the layout; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Ports the specification leaves to the block in functional mode
# ----------------------------------------------------------------------------

[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 6

[[timing.port]]
name   = "clk_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name   = "rst_*"
driver = "BUFx4_ASAP7_75t_L"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_write_fifo.write_gray", "u_ring_node.u_write_fifo.read_gray",
          "u_ring_node.u_snapshot.request", "u_ring_node.u_snapshot.acknowledge",
          "u_ring_node.ring_held"]
reason = "Gray-coded write FIFO pointers, the snapshot handshake toggles and the ring reset seen from the core, each in two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_write_fifo.g_entry*.stored", "u_ring_node.u_snapshot.held"]
reason = "FIFO entries read only behind the synchronized write pointer; snapshot data held stable until the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each taken only by a reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["shift"]
reason = "the same reset synchronizers while the chains shift, since they stay out of the chains and no reset is bypassed"
