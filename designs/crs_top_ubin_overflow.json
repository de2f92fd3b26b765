{
  "top": "crs_top",
  "files": [
    "build/eco/ubin_overflow/source/rtl/common/crs_pkg.sv",
    "build/eco/ubin_overflow/source/rtl/common/crs_clock_gate.sv",
    "build/eco/ubin_overflow/source/rtl/common/crs_reset_sync.sv",
    "build/eco/ubin_overflow/source/rtl/common/crs_sram_128x64.sv",
    "build/eco/ubin_overflow/source/rtl/common/crs_sram_256x128.sv",
    "build/eco/ubin_overflow/source/rtl/common/crs_sram_256x64.sv",
    "build/eco/ubin_overflow/source/rtl/common/crs_sync.sv",
    "build/eco/ubin_overflow/source/rtl/lane/crs_column_writer.sv",
    "build/eco/ubin_overflow/source/rtl/lane/crs_decimal_converter.sv",
    "build/eco/ubin_overflow/source/rtl/lane/crs_extractor.sv",
    "build/eco/ubin_overflow/source/rtl/lane/crs_field_walker.sv",
    "build/eco/ubin_overflow/source/rtl/lane/crs_program_store.sv",
    "build/eco/ubin_overflow/source/rtl/lane/crs_record_buffer.sv",
    "build/eco/ubin_overflow/source/rtl/lane/crs_ring_node.sv",
    "build/eco/ubin_overflow/source/rtl/lane/crs_lane.sv",
    "build/eco/ubin_overflow/source/rtl/top/crs_bus_slice.sv",
    "build/eco/ubin_overflow/source/rtl/top/crs_framer_side.sv",
    "build/eco/ubin_overflow/source/rtl/top/crs_framer.sv",
    "build/eco/ubin_overflow/source/rtl/top/crs_gatherer.sv",
    "build/eco/ubin_overflow/source/rtl/top/crs_ring_registers.sv",
    "build/eco/ubin_overflow/source/rtl/top/crs_ring_stop.sv",
    "build/eco/ubin_overflow/source/rtl/top/crs_ring_master.sv",
    "build/eco/ubin_overflow/source/rtl/top/crs_top.sv"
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
      "build/eco/ubin_overflow/source/tb/crs_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/ubin_overflow/source/tests/cases"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=workload +cases=build/eco/ubin_overflow/source/tests/cases/workload",
      "+test=rdw +cases=build/eco/ubin_overflow/source/tests/cases/rdw",
      "+test=occurs +cases=build/eco/ubin_overflow/source/tests/cases/occurs",
      "+test=decimal +cases=build/eco/ubin_overflow/source/tests/cases/decimal",
      "+test=errors +cases=build/eco/ubin_overflow/source/tests/cases/errors",
      "+test=backpressure +cases=build/eco/ubin_overflow/source/tests/cases/backpressure",
      "+test=ring +cases=build/eco/ubin_overflow/source/tests/cases/ring",
      "+test=order +cases=build/eco/ubin_overflow/source/tests/cases/order",
      "+test=reset_core +cases=build/eco/ubin_overflow/source/tests/cases/reset_core",
      "+test=reset_ring +cases=build/eco/ubin_overflow/source/tests/cases/reset_ring",
      "+test=reset_both +cases=build/eco/ubin_overflow/source/tests/cases/reset_core",
      "+test=framing +cases=build/eco/ubin_overflow/source/tests/cases/framing"
    ]
  },
  "spec": "build/eco/ubin_overflow/source/doc/specification.rst",
  "model": "build/eco/ubin_overflow/source/model/crs_model.py",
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
