{
  "top": "tx_engine",
  "files": [
    "rtl/common/gf256_pkg.sv",
    "rtl/common/crc32_pkg.sv",
    "rtl/tx_engine/tx_engine_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_pipeline.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/tx_engine/tx_bank_port.sv",
    "rtl/tx_engine/tx_dealer.sv",
    "rtl/tx_engine/tx_event_counter.sv",
    "rtl/tx_engine/tx_idle.sv",
    "rtl/tx_engine/tx_interleaver.sv",
    "rtl/tx_engine/tx_rs_encoder.sv",
    "rtl/tx_engine/tx_lane.sv",
    "rtl/tx_engine/tx_pool_bank.sv",
    "rtl/tx_engine/tx_pool.sv",
    "rtl/tx_engine/tx_registers.sv",
    "rtl/tx_engine/tx_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tx_engine_tb",
    "files": [
      "tb/link_ref_pkg.sv",
      "tb/tx_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=pauses +seed=2",
      "+test=idles +seed=3",
      "+test=malformed +seed=4",
      "+test=malformed_end +seed=9",
      "+test=stalls +seed=8",
      "+test=reset_mid +seed=5",
      "+test=reset_minimum +seed=6",
      "+test=registers +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "payload_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
