{
  "top": "arq_link",
  "files": [
    "rtl/common/gf256_pkg.sv",
    "rtl/common/crc32_pkg.sv",
    "rtl/lane_decoder/rs_decoder_pkg.sv",
    "rtl/tx_engine/tx_engine_pkg.sv",
    "rtl/arq_link/arq_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_pipeline.sv",
    "rtl/common/sram_128x64.sv",
    "rtl/common/sram_256x32.sv",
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
    "rtl/lane_decoder/lane_decoder.sv",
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
    "rtl/tx_engine/tx_engine.sv",
    "rtl/arq_link/arq_config.sv",
    "rtl/arq_link/arq_control.sv",
    "rtl/arq_link/arq_egress.sv",
    "rtl/arq_link/arq_ingress.sv",
    "rtl/arq_link/arq_lane.sv",
    "rtl/arq_link/arq_registers.sv",
    "rtl/arq_link/arq_request_list.sv",
    "rtl/arq_link/arq_rescan.sv",
    "rtl/arq_link/arq_scoreboard.sv",
    "rtl/arq_link/arq_link.sv"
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
    "top": "arq_link_tb",
    "files": [
      "tb/link_ref_pkg.sv",
      "tb/arq_bench_pkg.sv",
      "tb/arq_channel.sv",
      "tb/arq_line_monitor.sv",
      "tb/arq_far_end.sv",
      "tb/arq_host.sv",
      "tb/arq_egress_monitor.sv",
      "tb/arq_link_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 45,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=requests +seed=2",
      "+test=headers +seed=3",
      "+test=egress +seed=4",
      "+test=lanes +seed=5",
      "+test=reset_far +seed=7",
      "+test=reset_min +seed=8",
      "+test=rescan_start +seed=11",
      "+test=rescan_enable +seed=13",
      "+test=rescan_jump +seed=14",
      "+test=rescan_quiet +seed=15",
      "+test=phases +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram7_128x64",
    "fakeram7_256x32",
    "lane_decoder",
    "tx_engine"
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
