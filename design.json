{
  "top": "gavial_cdc",
  "files": [
    "rtl/gv_pkg.sv",
    "rtl/gv_sync.sv",
    "rtl/gv_reset_sync.sv",
    "rtl/gv_clock_gate.sv",
    "rtl/gv_ring_node.sv",
    "rtl/gv_tile_regs.sv",
    "rtl/gv_smp_in.sv",
    "rtl/gv_injector.sv",
    "rtl/gv_tracker.sv",
    "rtl/gv_gather.sv",
    "rtl/gv_slot.sv",
    "rtl/gv_event_queue.sv",
    "rtl/gv_tile.sv",
    "rtl/gv_top_regs.sv",
    "rtl/gv_link.sv",
    "rtl/gv_merge.sv",
    "rtl/gv_tagger.sv",
    "rtl/gv_event_out.sv",
    "rtl/gv_event_log.sv",
    "rtl/gv_sram.sv",
    "rtl/gv_mbist.sv",
    "rtl/gv_tap.sv",
    "rtl/gavial_cdc.sv"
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
      "tb/gv_tile_model.sv",
      "tb/gv_top_model.sv",
      "tb/gv_ring_host.sv",
      "tb/gv_jtag_host.sv",
      "tb/gavial_cdc_tb.sv"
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
  "model": "model/gv_model.py",
  "macros": [
    "fakeram_256x64",
    "gv_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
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
