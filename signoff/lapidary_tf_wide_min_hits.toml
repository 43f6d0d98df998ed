# ============================================================================
# lapidary_tf_wide_min_hits.toml : MIN_HITS and spares on the derivative
# ============================================================================

include = "signoff/lapidary_tf_wide.limits.toml"
design  = "designs/lapidary_tf_wide_min_hits.json"

[files]
synth = "build/eco/min_hits_wide/synth/lapidary_tf.v"
def   = "build/eco/min_hits_wide/lapidary_tf_wide/final.def"
gds   = "build/eco/min_hits_wide/lapidary_tf_wide/final.gds"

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
# The spare gates' outputs have no net, so the structure check finds no
# constant output among them and an [[allow]] entry for spare_* would match
# no finding. The hand-off's spare-cell list names them.

[frozen]
start  = "build/flow_wide/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # new registers, added to the clock tree
  "u_event_control.search_min_hits[0]$_SDFFE_PP0P_",
  "u_event_control.search_min_hits[1]$_SDFFE_PP1P_",
  "u_event_control.search_min_hits[2]$_SDFFE_PP0P_",
  "u_ring_node.u_snapshot.held[182]$_DFF_P_",
  "u_ring_node.u_snapshot.held[183]$_DFF_P_",
  "u_ring_node.u_snapshot.held[184]$_DFF_P_",
  "u_ring_node.u_snapshot.snapshot_copy[182]$_SDFF_PP0_",
  "u_ring_node.u_snapshot.snapshot_copy[183]$_SDFF_PP0_",
  "u_ring_node.u_snapshot.snapshot_copy[184]$_SDFF_PP0_",
  "u_seed_dispatch.min_hits[0]$_SDFFE_PP0P_",
  "u_seed_dispatch.min_hits[1]$_SDFFE_PP1P_",
  "u_seed_dispatch.min_hits[2]$_SDFFE_PP0P_",
  # spare cells, whose flops join ungated clock leaves
  "spare_*",
  # gates left dead by the change and removed (66, from the stage's list)
  "g_lane[0].u_search_lane._2584_",
  "g_lane[1].u_search_lane._2606_",
  "g_lane[2].u_search_lane._2609_",
  "g_lane[3].u_search_lane._2582_",
  "g_lane[4].u_search_lane._2608_",
  "g_lane[5].u_search_lane._2637_",
  "g_lane[6].u_search_lane._2567_",
  "g_lane[7].u_search_lane._2606_",
  "g_lane[7].u_search_lane._2607_",
  "remap3204",
  "remap3205",
  "remap3206",
  "remap3207",
  "remap3208",
  "remap3209",
  "remap3211",
  "remap3212",
  "remap3214",
  "remap3215",
  "remap3217",
  "remap3218",
  "remap3221",
  "remap3223",
  "remap3467",
  "u_ring_node._1551_",
  "u_ring_node._1552_",
  "u_ring_node._1557_",
  "u_ring_node._1558_",
  "u_ring_node._1559_",
  "u_ring_node._1560_",
  "u_ring_node._1572_",
  "u_ring_node._1744_",
  "u_ring_node._1745_",
  "u_ring_node._1746_",
  "u_ring_node._1747_",
  "u_ring_node._1761_",
  "u_ring_node._1762_",
  "u_ring_node._1763_",
  "u_ring_node._1765_",
  "u_ring_node._1768_",
  "u_ring_node._1771_",
  "u_ring_node._1772_",
  "u_ring_node._1773_",
  "u_ring_node._1774_",
  "u_ring_node._1775_",
  "u_ring_node._1779_",
  "u_ring_node._1782_",
  "u_ring_node._1784_",
  "u_ring_node._1785_",
  "u_ring_node._1786_",
  "u_ring_node._1787_",
  "u_ring_node._1789_",
  "u_ring_node._1790_",
  "u_ring_node._1791_",
  "u_ring_node._1792_",
  "u_ring_node._1793_",
  "u_ring_node._1794_",
  "u_ring_node._1797_",
  "u_track_formatter._3559_",
  "u_track_formatter._3560_",
  "u_track_formatter._3561_",
  "u_track_formatter._3562_",
  "u_track_formatter._3565_",
  "u_track_formatter._5004_",
  "u_track_formatter._5026_",
  "u_track_formatter._5033_",
]
reason = "the change adds twelve registers (MIN_HITS, the value of the event in search and the snapshot's new bits), whose clock pins join the released clock nets, and 40 clusters of spare cells, whose flops join ungated leaves of their clock, and removes the gates that the new cones leave without a load"

# ----------------------------------------------------------------------------
# Targets of the change (specification, section 14.4)
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max = 1850

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000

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
