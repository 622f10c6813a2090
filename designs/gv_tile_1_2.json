{
  "top": "gv_tile",
  "files": [
    "build/src_1_2/rtl/gv_pkg.sv",
    "build/src_1_2/rtl/gv_sync.sv",
    "build/src_1_2/rtl/gv_reset_sync.sv",
    "build/src_1_2/rtl/gv_clock_gate.sv",
    "build/src_1_2/rtl/gv_ring_node.sv",
    "build/src_1_2/rtl/gv_tile_regs.sv",
    "build/src_1_2/rtl/gv_smp_in.sv",
    "build/src_1_2/rtl/gv_injector.sv",
    "build/src_1_2/rtl/gv_tracker.sv",
    "build/src_1_2/rtl/gv_gather.sv",
    "build/src_1_2/rtl/gv_slot.sv",
    "build/src_1_2/rtl/gv_event_queue.sv",
    "build/src_1_2/rtl/gv_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gv_tile_tb",
    "files": [
      "build/src_1_2/tb/gv_tile_model.sv",
      "build/src_1_2/tb/gv_ring_host.sv",
      "build/src_1_2/tb/gv_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/src_1_2/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rules",
      "+test=idle",
      "+test=ring",
      "+test=enable",
      "+test=resets",
      "+test=sweep +access=write",
      "+test=sweep +access=read",
      "+test=overflow",
      "+test=random",
      "+test=cases +case_folder=build/src_1_2/tests/cases",
      "+test=clear"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/src_1_2/model/gv_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/release_1_2/tile/settings.tcl",
    "sdc": [
      "constraints/gv_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
