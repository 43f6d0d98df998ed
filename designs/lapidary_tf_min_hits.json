{
  "top": "lapidary_tf",
  "files": [
    "build/eco/min_hits/src/rtl/lapidary_tf_pkg.sv",
    "build/eco/min_hits/src/rtl/clock_gate.sv",
    "build/eco/min_hits/src/rtl/sync_cell.sv",
    "build/eco/min_hits/src/rtl/reset_sync.sv",
    "build/eco/min_hits/src/rtl/hit_memory.sv",
    "build/eco/min_hits/src/rtl/window_table.sv",
    "build/eco/min_hits/src/rtl/ring_write_fifo.sv",
    "build/eco/min_hits/src/rtl/ring_snapshot.sv",
    "build/eco/min_hits/src/rtl/ring_node.sv",
    "build/eco/min_hits/src/rtl/stub_binner.sv",
    "build/eco/min_hits/src/rtl/event_control.sv",
    "build/eco/min_hits/src/rtl/seed_queue.sv",
    "build/eco/min_hits/src/rtl/seed_dispatch.sv",
    "build/eco/min_hits/src/rtl/fetch_arbiter.sv",
    "build/eco/min_hits/src/rtl/search_lane.sv",
    "build/eco/min_hits/src/rtl/track_formatter.sv",
    "build/eco/min_hits/src/rtl/lapidary_tf.sv"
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
      "build/eco/min_hits/src/tb/ring_master.sv",
      "build/eco/min_hits/src/tb/lapidary_tf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "build/eco/min_hits/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=full_windows +then=min_hits_ring_race +cases=build/eco/min_hits/src/tests/cases",
      "+test=sparse",
      "+test=heavy_light +set=over_capacity",
      "+test=spacing +then=min_hits_workload +cases=build/eco/min_hits/src/tests/cases",
      "+test=bins",
      "+test=track_stall",
      "+test=core_reset +then=min_hits_core_reset +cases=build/eco/min_hits/src/tests/cases",
      "+test=ring_reset +then=min_hits_ring_reset +cases=build/eco/min_hits/src/tests/cases",
      "+test=ring_load +then=min_hits_registers",
      "+test=stalls +seed=1 +then=min_hits_write +cases=build/eco/min_hits/src/tests/cases",
      "+test=stalls +set=bins +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/min_hits/src/model/lapidary_tf_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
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
