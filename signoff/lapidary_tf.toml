# ============================================================================
# lapidary_tf.toml : sign-off configuration of the sector engine
# ============================================================================

include = "signoff/lapidary_tf.limits.toml"
design  = "designs/lapidary_tf.json"

[files]
synth = "build/eco/lookup_stop/synth/lapidary_tf.v"
def   = "build/eco/lookup_stop/lapidary_tf/final.def"
gds   = "build/eco/lookup_stop/lapidary_tf/final.gds"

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
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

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

[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "the lookup-stop change adds 24 gates, three a lane, and no register, and removes nothing"

# ----------------------------------------------------------------------------
# Targets of the change (specification, section 16)
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max = 40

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
max = 250

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# Release 1.0's lane, which sends a lane's three-layer track with trunc clear
# when the cut meets its layer-0 lookup, fails the over-capacity run.

[[fault]]
patch = "eco/lookup_stop/faults/lane_lookup_stop.patch"
fails = "bench"
