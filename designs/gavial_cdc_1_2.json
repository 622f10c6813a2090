{
  "top": "gavial_cdc",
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
    "build/src_1_2/rtl/gv_tile.sv",
    "build/src_1_2/rtl/gv_top_regs.sv",
    "build/src_1_2/rtl/gv_link.sv",
    "build/src_1_2/rtl/gv_merge.sv",
    "build/src_1_2/rtl/gv_tagger.sv",
    "build/src_1_2/rtl/gv_event_out.sv",
    "build/src_1_2/rtl/gv_event_log.sv",
    "build/src_1_2/rtl/gv_sram.sv",
    "build/src_1_2/rtl/gv_mbist.sv",
    "build/src_1_2/rtl/gv_tap.sv",
    "build/src_1_2/rtl/gavial_cdc.sv"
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
    },
    {
      "port": "jtag_tck",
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
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gavial_cdc_tb",
    "files": [
      "build/src_1_2/tb/gv_tile_model.sv",
      "build/src_1_2/tb/gv_top_model.sv",
      "build/src_1_2/tb/gv_ring_host.sv",
      "build/src_1_2/tb/gv_jtag_host.sv",
      "build/src_1_2/tb/gavial_cdc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ring",
      "+test=log",
      "+test=bist",
      "+test=resets",
      "+test=stall",
      "+test=enable",
      "+test=idle",
      "+test=partial",
      "+test=tiles +seed=1",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/src_1_2/model/gv_model.py",
  "macros": [
    "fakeram_256x64",
    "gv_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/release_1_2/top/settings.tcl",
    "sdc": [
      "constraints/gavial_cdc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
