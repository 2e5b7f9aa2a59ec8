{
  "top": "zcull_slice",
  "files": [
    "rtl/zcull_pkg.sv",
    "rtl/zcull_slice.sv",
    "rtl/zcull_slice_request.sv",
    "rtl/zcull_slice_response.sv",
    "rtl/zcull_plane_update.sv",
    "rtl/zcull_tile_store.sv",
    "rtl/zcull_sram_128x64.sv",
    "rtl/zcull_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8333, "target_ns": 0.8333}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "zcull_tb",
    "files": [
      "rtl/zcull.sv",
      "rtl/zcull_bin_engine.sv",
      "rtl/zcull_distributor.sv",
      "rtl/zcull_merge.sv",
      "rtl/zcull_queue.sv",
      "rtl/zcull_registers.sv",
      "rtl/zcull_revision_field.sv",
      "rtl/zcull_reset_sync.sv",
      "tb/zcull_model.sv",
      "tb/zcull_stimulus.sv",
      "tb/zcull_memory.sv",
      "tb/zcull_axi_driver.sv",
      "tb/zcull_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bin_switch",
      "+test=functions",
      "+test=forward",
      "+test=backpressure",
      "+test=reset_ports +then=resets",
      "+test=review",
      "+test=review2",
      "+test=short_resets",
      "+test=idle",
      "+test=revision"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/zcull_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/zcull_slice_func.sdc"]},
  "goal": {"figure": "bench_packets_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
