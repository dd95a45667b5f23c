{
  "top": "mtf",
  "files": [
    "rtl/mtf_pkg.sv",
    "rtl/mtf.sv",
    "rtl/mtf_acc_parser.sv",
    "rtl/mtf_arbiter.sv",
    "rtl/mtf_buffers.sv",
    "rtl/mtf_clock_gate.sv",
    "rtl/mtf_counters.sv",
    "rtl/mtf_egress.sv",
    "rtl/mtf_egress_port.sv",
    "rtl/mtf_fragmenter.sv",
    "rtl/mtf_head_fifo.sv",
    "rtl/mtf_header_lane.sv",
    "rtl/mtf_ingress.sv",
    "rtl/mtf_lane_checksum.sv",
    "rtl/mtf_lane_header.sv",
    "rtl/mtf_lane_match.sv",
    "rtl/mtf_lane_select.sv",
    "rtl/mtf_mesh_parser.sv",
    "rtl/mtf_payload_a2m.sv",
    "rtl/mtf_payload_m2a.sv",
    "rtl/mtf_realign.sv",
    "rtl/mtf_reg_cdc.sv",
    "rtl/mtf_regs.sv",
    "rtl/mtf_reset_sync.sv",
    "rtl/mtf_result_merge.sv",
    "rtl/mtf_result_queue.sv",
    "rtl/mtf_rf_128x64.sv",
    "rtl/mtf_sram_256x128.sv",
    "rtl/mtf_sync.sv",
    "rtl/mtf_table_ctrl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "mgmt_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mtf_tb",
    "files": [
      "model/mtf_model_pkg.sv",
      "tb/mtf_tb_pkg.sv",
      "tb/mtf_stream_if.sv",
      "tb/mtf_reg_if.sv",
      "tb/mtf_tb_control_if.sv",
      "tb/mtf_tb_stream_pkg.sv",
      "tb/mtf_tb_reg_pkg.sv",
      "tb/mtf_tb_scoreboard_pkg.sv",
      "tb/mtf_tb_env_pkg.sv",
      "tb/mtf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stress",
      "+test=fragment",
      "+test=tables",
      "+test=forwarding",
      "+test=errors",
      "+test=backpressure",
      "+test=core_reset",
      "+test=core_reset_reg",
      "+test=mgmt_reset",
      "+test=both_resets",
      "+test=lengths"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mtf_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mtf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
