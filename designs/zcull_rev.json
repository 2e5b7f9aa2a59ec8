{
  "top": "zcull",
  "files": [
    "build/zcull_rev/src/rtl/zcull_pkg.sv",
    "build/zcull_rev/src/rtl/zcull.sv",
    "build/zcull_rev/src/rtl/zcull_bin_engine.sv",
    "build/zcull_rev/src/rtl/zcull_clock_gate.sv",
    "build/zcull_rev/src/rtl/zcull_distributor.sv",
    "build/zcull_rev/src/rtl/zcull_merge.sv",
    "build/zcull_rev/src/rtl/zcull_plane_update.sv",
    "build/zcull_rev/src/rtl/zcull_queue.sv",
    "build/zcull_rev/src/rtl/zcull_registers.sv",
    "build/zcull_rev/src/rtl/zcull_reset_sync.sv",
    "build/zcull_rev/src/rtl/zcull_slice.sv",
    "build/zcull_rev/src/rtl/zcull_slice_request.sv",
    "build/zcull_rev/src/rtl/zcull_slice_response.sv",
    "build/zcull_rev/src/rtl/zcull_sram_128x64.sv",
    "build/zcull_rev/src/rtl/zcull_tile_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "axi_clk",
      "period_ns": 1.6666,
      "target_ns": 1.6666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zcull_tb",
    "files": [
      "build/zcull_rev/src/tb/zcull_model.sv",
      "build/zcull_rev/src/tb/zcull_stimulus.sv",
      "build/zcull_rev/src/tb/zcull_memory.sv",
      "build/zcull_rev/src/tb/zcull_axi_driver.sv",
      "build/zcull_rev/src/tb/zcull_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bin_switch",
      "+test=functions",
      "+test=forward",
      "+test=backpressure",
      "+test=resets",
      "+test=review",
      "+test=review2",
      "+test=short_resets",
      "+test=idle",
      "+test=revision"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/zcull_rev/src/tb/zcull_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "zcull_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/zcull_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_packets_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
