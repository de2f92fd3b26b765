{
  "top": "crs_top",
  "files": [
    "rtl/common/crs_pkg.sv",
    "rtl/common/crs_clock_gate.sv",
    "rtl/common/crs_reset_sync.sv",
    "rtl/common/crs_sram_128x64.sv",
    "rtl/common/crs_sram_256x128.sv",
    "rtl/common/crs_sram_256x64.sv",
    "rtl/common/crs_sync.sv",
    "rtl/lane/crs_column_writer.sv",
    "rtl/lane/crs_decimal_converter.sv",
    "rtl/lane/crs_extractor.sv",
    "rtl/lane/crs_field_walker.sv",
    "rtl/lane/crs_program_store.sv",
    "rtl/lane/crs_record_buffer.sv",
    "rtl/lane/crs_ring_node.sv",
    "rtl/lane/crs_lane.sv",
    "rtl/top/crs_bus_slice.sv",
    "rtl/top/crs_framer_side.sv",
    "rtl/top/crs_framer.sv",
    "rtl/top/crs_gatherer.sv",
    "rtl/top/crs_ring_registers.sv",
    "rtl/top/crs_ring_stop.sv",
    "rtl/top/crs_ring_master.sv",
    "rtl/top/crs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "crs_tb",
    "files": [
      "tb/crs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=workload",
      "+test=rdw",
      "+test=occurs",
      "+test=decimal",
      "+test=errors",
      "+test=backpressure",
      "+test=ring",
      "+test=order",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=framing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/crs_model.py",
  "macros": [
    "crs_lane",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/crs_top/config.mk",
    "sdc": [
      "constraints/crs_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
