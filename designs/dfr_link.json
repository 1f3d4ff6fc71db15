{
  "top": "dfr_link",
  "files": [
    "rtl/dfr_gf_pkg.sv",
    "rtl/dfr_sram_2p.sv",
    "rtl/dfr_reset_sync.sv",
    "rtl/dfr_sync.sv",
    "rtl/dfr_clock_gate.sv",
    "rtl/dfr_lane_gearbox.sv",
    "rtl/dfr_lane_lock.sv",
    "rtl/dfr_descrambler.sv",
    "rtl/dfr_lane.sv",
    "rtl/dfr_deskew_lane.sv",
    "rtl/dfr_deskew.sv",
    "rtl/dfr_rs_syndrome.sv",
    "rtl/dfr_rs_bm.sv",
    "rtl/dfr_rs_chien.sv",
    "rtl/dfr_rs_forney.sv",
    "rtl/dfr_rs_decoder.sv",
    "rtl/dfr_cw_buffer.sv",
    "rtl/dfr_link_regs.sv",
    "rtl/dfr_mbist.sv",
    "rtl/dfr_link.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dfr_link_tb",
    "files": [
      "tb/dfr_tx_pkg.sv",
      "tb/dfr_link_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/link_model"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lane_skew",
      "+test=uncorrectable,limit_errors",
      "+test=lock_loss",
      "+test=marker_period,event_ready",
      "+test=header_error",
      "+test=pad_idle,limit_pairs",
      "+test=reset,limit_reset",
      "+test=bist,limit_bist",
      "+test=registers,limit_registers",
      "+test=backpressure,limit_boundary",
      "+test=model_vectors,limit_degree8"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/link.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dfr_link/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decode_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
