{
  "top": "pce_lane",
  "files": [
    "rtl/lane_calibrate.sv",
    "rtl/lane_cm_median.sv",
    "rtl/lane_const_fetch.sv",
    "rtl/lane_discretize.sv",
    "rtl/lane_err_chain.sv",
    "rtl/lane_isqrt.sv",
    "rtl/lane_regs.sv",
    "rtl/lane_track.sv",
    "rtl/pce_clock_gate.sv",
    "rtl/pce_lane.sv",
    "rtl/pce_sram_sp.sv",
    "rtl/pce_sram_tp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pce_tb",
    "files": [
      "rtl/pce_reset_sync.sv",
      "rtl/pce_top.sv",
      "rtl/top_align.sv",
      "rtl/top_cfg_decode.sv",
      "rtl/top_cfg_loader.sv",
      "rtl/top_crc32.sv",
      "rtl/top_err_ctrl.sv",
      "rtl/top_out_fifo.sv",
      "rtl/top_packer.sv",
      "tb/pce_model.sv",
      "tb/pce_stimulus.sv",
      "tb/pce_scoreboard.sv",
      "tb/pce_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=dark",
      "+test=gain",
      "+test=errors",
      "+test=ready",
      "+test=overflow",
      "+test=settings",
      "+test=gaps",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/pce_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pce_lane.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
