{
  "top": "dfr_top",
  "files": [
    "rtl/dfr_gf_pkg.sv",
    "rtl/dfr_sram_2p.sv",
    "rtl/dfr_reset_sync.sv",
    "rtl/dfr_sync.sv",
    "rtl/dfr_clear_sync.sv",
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
    "rtl/dfr_link.sv",
    "rtl/dfr_frame_fifo.sv",
    "rtl/dfr_unpacker.sv",
    "rtl/dfr_slice.sv",
    "rtl/dfr_aligner.sv",
    "rtl/dfr_core_regs.sv",
    "rtl/dfr_core_bridge.sv",
    "rtl/dfr_axi_slave.sv",
    "rtl/dfr_tap.sv",
    "rtl/dfr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "axi_clk",
      "period_ns": 15.0,
      "target_ns": 15.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dfr_top_tb",
    "files": [
      "tb/dfr_tx_pkg.sv",
      "tb/dfr_axi_driver.sv",
      "tb/dfr_tap_driver.sv",
      "tb/dfr_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=link_skew,timeout_backlog_skew,timeout_late_arm,timeout_close_events",
      "+test=lock_loss",
      "+test=blanking,limit_blanking",
      "+test=events,timeout_backlog_repeat",
      "+test=core_reset,reset_pulse",
      "+test=axi_reset",
      "+test=tap",
      "+test=bist",
      "+test=axi_collide",
      "+test=link_disable",
      "+test=link_disable_edges"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/aligner.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "dfr_link"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dfr_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_set_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
