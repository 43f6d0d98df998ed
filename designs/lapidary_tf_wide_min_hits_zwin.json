{
  "top": "lapidary_tf",
  "files": [
    "build/eco/zwin/src/rtl/lapidary_tf_pkg.sv",
    "build/eco/zwin/src/rtl/clock_gate.sv",
    "build/eco/zwin/src/rtl/sync_cell.sv",
    "build/eco/zwin/src/rtl/reset_sync.sv",
    "build/eco/zwin/src/rtl/wide/hit_memory_wide.sv",
    "build/eco/zwin/src/rtl/window_table.sv",
    "build/eco/zwin/src/rtl/ring_write_fifo.sv",
    "build/eco/zwin/src/rtl/ring_snapshot.sv",
    "build/eco/zwin/src/rtl/ring_node.sv",
    "build/eco/zwin/src/rtl/wide/stub_binner_wide.sv",
    "build/eco/zwin/src/rtl/event_control.sv",
    "build/eco/zwin/src/rtl/seed_queue.sv",
    "build/eco/zwin/src/rtl/seed_dispatch.sv",
    "build/eco/zwin/src/rtl/wide/fetch_arbiter_wide.sv",
    "build/eco/zwin/src/rtl/wide/search_lane_wide.sv",
    "build/eco/zwin/src/rtl/track_formatter.sv",
    "build/eco/zwin/src/rtl/wide/lapidary_tf.sv"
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
      "build/eco/zwin/src/tb/ring_master.sv",
      "build/eco/zwin/src/tb/lapidary_tf_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/zwin/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload +set=layer_share +then=min_hits_full_windows",
      "+test=sparse +then=zwin_boundary",
      "+test=heavy_light +set=over_capacity",
      "+test=spacing +then=min_hits_workload",
      "+test=bins +then=min_hits_ring_race",
      "+test=track_stall",
      "+test=core_reset +then=min_hits_core_reset",
      "+test=ring_reset +then=min_hits_ring_reset",
      "+test=ring_load +then=min_hits_registers",
      "+test=stalls +seed=1 +then=min_hits_write",
      "+test=stalls +set=bins +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/zwin/src/model/lapidary_tf_model.py",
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
