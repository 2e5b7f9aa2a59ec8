{
  "top": "zcull",
  "files": [
    "build/zcull_field/M4/src/rtl/zcull_pkg.sv",
    "build/zcull_field/M4/src/rtl/zcull.sv",
    "build/zcull_field/M4/src/rtl/zcull_bin_engine.sv",
    "build/zcull_field/M4/src/rtl/zcull_clock_gate.sv",
    "build/zcull_field/M4/src/rtl/zcull_distributor.sv",
    "build/zcull_field/M4/src/rtl/zcull_merge.sv",
    "build/zcull_field/M4/src/rtl/zcull_plane_update.sv",
    "build/zcull_field/M4/src/rtl/zcull_queue.sv",
    "build/zcull_field/M4/src/rtl/zcull_registers.sv",
    "build/zcull_field/M4/src/rtl/zcull_reset_sync.sv",
    "build/zcull_field/M4/src/rtl/zcull_revision_field.sv",
    "build/zcull_field/M4/src/rtl/zcull_slice.sv",
    "build/zcull_field/M4/src/rtl/zcull_slice_request.sv",
    "build/zcull_field/M4/src/rtl/zcull_slice_response.sv",
    "build/zcull_field/M4/src/rtl/zcull_sram_128x64.sv",
    "build/zcull_field/M4/src/rtl/zcull_tile_store.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "axi_clk", "period_ns": 1.6666, "target_ns": 1.6666}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "zcull_tb",
    "files": ["tb/zcull_model.sv", "tb/zcull_stimulus.sv", "tb/zcull_memory.sv", "tb/zcull_axi_driver.sv", "tb/zcull_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +id=5A430007",
      "+test=latency +id=5A430007",
      "+test=bin_switch +id=5A430007",
      "+test=functions +id=5A430007",
      "+test=forward +id=5A430007",
      "+test=backpressure +id=5A430007",
      "+test=reset_ports +then=resets +id=5A430007",
      "+test=review +id=5A430007",
      "+test=review2 +id=5A430007",
      "+test=short_resets +id=5A430007",
      "+test=idle +id=5A430007",
      "+test=revision +id=5A430007"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/zcull_model.sv",
  "macros": ["fakeregfile_128x64", "zcull_slice"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/zcull_func.sdc"]},
  "goal": {"figure": "bench_packets_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
