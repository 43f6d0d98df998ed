# ============================================================================
# lapidary_tf_wide_min_hits_zwin.toml : z acceptance of 320 in metal alone
# ============================================================================

include = "signoff/lapidary_tf_wide.limits.toml"
design  = "designs/lapidary_tf_wide_min_hits_zwin.json"

[files]
synth = "build/eco/zwin/synth/lapidary_tf.v"
def   = "build/eco/zwin/lapidary_tf_wide/final.def"
gds   = "build/eco/zwin/lapidary_tf_wide/final.gds"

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

# ----------------------------------------------------------------------------
# Engineering change
# ----------------------------------------------------------------------------
# Metal and via layers alone: every cell of release 1.4, fill included, stays
# where it is, and only pin connections and wires change.

[frozen]
start  = "build/eco/min_hits_wide/lapidary_tf_wide/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
reason = "the z acceptance change is made in the metal and via layers alone on release 1.4's final layout"

# ----------------------------------------------------------------------------
# Targets of the change (specification, section 15.4)
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 700

[[goal]]
figure = "bench_full_windows_min3_event_cycles"
max = 160

[[goal]]
figure = "bench_full_windows_min3_track_latency_cycles"
max = 400

[[goal]]
figure = "bench_full_windows_min3_truncated_seeds"
max = 0

[[goal]]
figure = "bench_full_windows_min4_event_cycles"
max = 160

[[goal]]
figure = "bench_full_windows_min4_track_latency_cycles"
max = 400

[[goal]]
figure = "bench_full_windows_min4_truncated_seeds"
max = 0

[[goal]]
figure = "bench_min3_event_cycles"
max = 160

[[goal]]
figure = "bench_min3_track_latency_cycles"
max = 400

[[goal]]
figure = "bench_min3_truncated_seeds"
max = 0

[[goal]]
figure = "bench_min4_event_cycles"
max = 160

[[goal]]
figure = "bench_min4_track_latency_cycles"
max = 400

[[goal]]
figure = "bench_min4_truncated_seeds"
max = 0
