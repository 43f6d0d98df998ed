# ============================================================================
# lapidary_tf_1150_min_hits.toml : sign-off of the MIN_HITS change on the 1.15 GHz grade
# ============================================================================

include = "signoff/lapidary_tf_1150.limits.toml"
design  = "designs/lapidary_tf_1150_min_hits.json"

[files]
synth = "build/eco/min_hits/synth/lapidary_tf.v"
def   = "build/eco/min_hits/lapidary_tf_1150/final.def"
gds   = "build/eco/min_hits/lapidary_tf_1150/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lapidary_tf_1150.func.sdc"]

# Shift runs at 200 MHz in both grades, so the grade shares release 1.0's
# shift constraints. Their reset and crossing bounds stay at 941 ps, and the
# functional mode bounds the same paths at 870 ps.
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
start  = "build/flow_1150/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # new registers, added to the clock tree
  "u_event_control.search_min_hits[0]$_SDFFE_PP0P_",
  "u_event_control.search_min_hits[1]$_SDFFE_PP1P_",
  "u_event_control.search_min_hits[2]$_SDFFE_PP0P_",
  "u_seed_dispatch.min_hits[0]$_SDFFE_PP0P_",
  "u_seed_dispatch.min_hits[1]$_SDFFE_PP1P_",
  "u_seed_dispatch.min_hits[2]$_SDFFE_PP0P_",
  "u_ring_node.u_snapshot.held[182]$_DFF_P_",
  "u_ring_node.u_snapshot.held[183]$_DFF_P_",
  "u_ring_node.u_snapshot.held[184]$_DFF_P_",
  "u_ring_node.u_snapshot.snapshot_copy[182]$_SDFF_PP0_",
  "u_ring_node.u_snapshot.snapshot_copy[183]$_SDFF_PP0_",
  "u_ring_node.u_snapshot.snapshot_copy[184]$_SDFF_PP0_",
  # gates left dead by the change and removed (66, from eco/min_hits/eco.tcl's list)
  "g_lane[0].u_search_lane._2221_",
  "g_lane[0].u_search_lane._2222_",
  "g_lane[0].u_search_lane._2223_",
  "g_lane[1].u_search_lane._2325_",
  "g_lane[1].u_search_lane._2326_",
  "g_lane[1].u_search_lane._2327_",
  "g_lane[2].u_search_lane._2112_",
  "g_lane[2].u_search_lane._2113_",
  "g_lane[2].u_search_lane._2114_",
  "g_lane[3].u_search_lane._2204_",
  "g_lane[3].u_search_lane._2205_",
  "g_lane[4].u_search_lane._2256_",
  "g_lane[4].u_search_lane._2257_",
  "g_lane[4].u_search_lane._2258_",
  "g_lane[5].u_search_lane._2157_",
  "g_lane[5].u_search_lane._2158_",
  "g_lane[5].u_search_lane._2159_",
  "g_lane[6].u_search_lane._2245_",
  "g_lane[6].u_search_lane._2246_",
  "g_lane[6].u_search_lane._2247_",
  "g_lane[7].u_search_lane._2134_",
  "g_lane[7].u_search_lane._2135_",
  "g_lane[7].u_search_lane._2136_",
  "u_ring_node._1570_",
  "u_ring_node._1571_",
  "u_ring_node._1576_",
  "u_ring_node._1577_",
  "u_ring_node._1578_",
  "u_ring_node._1752_",
  "u_ring_node._1753_",
  "u_ring_node._1754_",
  "u_ring_node._1755_",
  "u_ring_node._1769_",
  "u_ring_node._1771_",
  "u_ring_node._1772_",
  "u_ring_node._1773_",
  "u_ring_node._1774_",
  "u_ring_node._1775_",
  "u_ring_node._1776_",
  "u_ring_node._1777_",
  "u_ring_node._1778_",
  "u_ring_node._1779_",
  "u_ring_node._1780_",
  "u_ring_node._1781_",
  "u_ring_node._1782_",
  "u_ring_node._1783_",
  "u_ring_node._1784_",
  "u_ring_node._1786_",
  "u_ring_node._1787_",
  "u_ring_node._1788_",
  "u_ring_node._1789_",
  "u_ring_node._1791_",
  "u_ring_node._1792_",
  "u_ring_node._1793_",
  "u_ring_node._1794_",
  "u_ring_node._1795_",
  "u_ring_node._1796_",
  "u_ring_node._1797_",
  "u_track_formatter._3446_",
  "u_track_formatter._3455_",
  "u_track_formatter._3466_",
  "u_track_formatter._3467_",
  "u_track_formatter._3471_",
  "u_track_formatter._4833_",
  "u_track_formatter._4835_",
  "u_track_formatter._4842_",
]
reason = "the change adds twelve registers (MIN_HITS, the value of the event in search and the snapshot's new bits), whose clock pins join the released clock nets, and removes the gates that the new cones leave without a load"

# ----------------------------------------------------------------------------
# Targets of the change (specification, section 12)
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max = 450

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

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# Release 1.0's lane, which sends a lane's three-layer track with trunc clear
# when the cut meets its layer-0 lookup, fails the over-capacity run.

[[fault]]
patch = "eco/lookup_stop/faults/lane_min_hits.patch"
fails = "bench"
