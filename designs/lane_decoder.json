{
  "top": "lane_decoder",
  "files": [
    "rtl/common/gf256_pkg.sv",
    "rtl/common/crc32_pkg.sv",
    "rtl/lane_decoder/rs_decoder_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_pipeline.sv",
    "rtl/common/sram_256x34.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/lane_decoder/commutator.sv",
    "rtl/lane_decoder/crc_checker.sv",
    "rtl/lane_decoder/decoder_registers.sv",
    "rtl/lane_decoder/deinterleaver.sv",
    "rtl/lane_decoder/flag_deinterleaver.sv",
    "rtl/lane_decoder/frame_lock.sv",
    "rtl/lane_decoder/inflight_buffer.sv",
    "rtl/lane_decoder/output_stage.sv",
    "rtl/lane_decoder/rs_chien_forney.sv",
    "rtl/lane_decoder/rs_erasure_decoder.sv",
    "rtl/lane_decoder/rs_erasure_queue.sv",
    "rtl/lane_decoder/rs_locator_evaluator.sv",
    "rtl/lane_decoder/rs_syndrome.sv",
    "rtl/lane_decoder/lane_decoder.sv"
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
    "top": "lane_decoder_tb",
    "files": [
      "tb/link_ref_pkg.sv",
      "tb/lane_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/rs_erasure_vectors.txt"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=lock_clean +seed=2",
      "+test=lock_erasures +seed=3",
      "+test=hunt_wrap +seed=12",
      "+test=lock_loss +seed=4",
      "+test=review +seed=5",
      "+test=gaps +seed=6",
      "+test=reset_mid +seed=7",
      "+test=reset_minimum +seed=8",
      "+test=registers +seed=9",
      "+test=relock +seed=10",
      "+test=vectors +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34"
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
