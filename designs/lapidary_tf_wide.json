{
  "top": "lapidary_tf",
  "files": [
    "rtl/lapidary_tf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/wide/hit_memory_wide.sv",
    "rtl/window_table.sv",
    "rtl/ring_write_fifo.sv",
    "rtl/ring_snapshot.sv",
    "rtl/ring_node.sv",
    "rtl/wide/stub_binner_wide.sv",
    "rtl/event_control.sv",
    "rtl/seed_queue.sv",
    "rtl/seed_dispatch.sv",
    "rtl/wide/fetch_arbiter_wide.sv",
    "rtl/wide/search_lane_wide.sv",
    "rtl/track_formatter.sv",
    "rtl/wide/lapidary_tf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_ring",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lapidary_tf_tb",
    "files": [
      "tb/ring_master.sv",
      "tb/lapidary_tf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload +set=layer_share",
      "+test=sparse",
      "+test=heavy_light +set=over_capacity",
      "+test=spacing",
      "+test=bins",
      "+test=track_stall",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_load",
      "+test=stalls +seed=1",
      "+test=stalls +set=bins +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lapidary_tf_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wide/settings.tcl",
    "sdc": [
      "constraints/lapidary_tf.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
