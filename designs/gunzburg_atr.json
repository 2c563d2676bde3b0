{
  "top": "gunzburg_atr",
  "files": [
    "rtl/gunzburg_atr_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/ring_bank.sv",
    "rtl/count_array.sv",
    "rtl/wave_allocator.sv",
    "rtl/export_writer.sv",
    "rtl/release_coalescer.sv",
    "rtl/slice_read_queue.sv",
    "rtl/read_server.sv",
    "rtl/ring_slice.sv",
    "rtl/gated_register.sv",
    "rtl/bypass_queue.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/queue_switch.sv",
    "rtl/entry_allocator.sv",
    "rtl/read_router.sv",
    "rtl/response_buffer.sv",
    "rtl/response_router.sv",
    "rtl/retire_router.sv",
    "rtl/raster_crossbar.sv",
    "rtl/bus_station.sv",
    "rtl/request_station.sv",
    "rtl/reset_pipe.sv",
    "rtl/event_counter.sv",
    "rtl/slice_monitor.sv",
    "rtl/axi_regfile.sv",
    "rtl/gunzburg_atr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "aclk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gunzburg_atr_tb",
    "files": [
      "tb/atr_reference_model.sv",
      "tb/atr_bench_models.sv",
      "tb/atr_ports.sv",
      "tb/atr_bench.sv",
      "tb/gunzburg_atr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=far_read",
      "+test=ring_full",
      "+test=out_of_order",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=registers",
      "+test=errors",
      "+test=one_slice",
      "+test=retire_overtake",
      "+test=saturated_retire"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/atr_reference_model.sv",
  "macros": [
    "fakeram_256x128",
    "ring_slice",
    "raster_crossbar"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/orfs/gunzburg_atr.mk",
    "sdc": [
      "constraints/gunzburg_atr.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ]
}
