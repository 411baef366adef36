{
  "top": "pce_lane",
  "files": [
    "build/eco/src/rtl/lane_calibrate.sv",
    "build/eco/src/rtl/lane_cm_median.sv",
    "build/eco/src/rtl/lane_const_fetch.sv",
    "build/eco/src/rtl/lane_discretize.sv",
    "build/eco/src/rtl/lane_err_chain.sv",
    "build/eco/src/rtl/lane_isqrt.sv",
    "build/eco/src/rtl/lane_regs.sv",
    "build/eco/src/rtl/lane_track.sv",
    "build/eco/src/rtl/pce_clock_gate.sv",
    "build/eco/src/rtl/pce_lane.sv",
    "build/eco/src/rtl/pce_sram_sp.sv",
    "build/eco/src/rtl/pce_sram_tp.sv"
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
      "build/eco/src/rtl/pce_reset_sync.sv",
      "build/eco/src/rtl/pce_top.sv",
      "build/eco/src/rtl/top_align.sv",
      "build/eco/src/rtl/top_cfg_decode.sv",
      "build/eco/src/rtl/top_cfg_loader.sv",
      "build/eco/src/rtl/top_crc32.sv",
      "build/eco/src/rtl/top_err_ctrl.sv",
      "build/eco/src/rtl/top_out_fifo.sv",
      "build/eco/src/rtl/top_packer.sv",
      "build/eco/src/tb/pce_model.sv",
      "build/eco/src/tb/pce_stimulus.sv",
      "build/eco/src/tb/pce_scoreboard.sv",
      "build/eco/src/tb/pce_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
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
  "spec": "build/eco/src/doc/interface.rst",
  "model": "build/eco/src/tb/pce_model.sv",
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
