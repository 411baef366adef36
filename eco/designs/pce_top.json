{
  "top": "pce_top",
  "files": [
    "build/pre_eco/src/rtl/lane_calibrate.sv",
    "build/pre_eco/src/rtl/lane_cm_median.sv",
    "build/pre_eco/src/rtl/lane_const_fetch.sv",
    "build/pre_eco/src/rtl/lane_discretize.sv",
    "build/pre_eco/src/rtl/lane_err_chain.sv",
    "build/pre_eco/src/rtl/lane_isqrt.sv",
    "build/pre_eco/src/rtl/lane_regs.sv",
    "build/pre_eco/src/rtl/lane_track.sv",
    "build/pre_eco/src/rtl/pce_clock_gate.sv",
    "build/pre_eco/src/rtl/pce_lane.sv",
    "build/pre_eco/src/rtl/pce_reset_sync.sv",
    "build/pre_eco/src/rtl/pce_sram_sp.sv",
    "build/pre_eco/src/rtl/pce_sram_tp.sv",
    "build/pre_eco/src/rtl/pce_top.sv",
    "build/pre_eco/src/rtl/top_align.sv",
    "build/pre_eco/src/rtl/top_cfg_decode.sv",
    "build/pre_eco/src/rtl/top_cfg_loader.sv",
    "build/pre_eco/src/rtl/top_crc32.sv",
    "build/pre_eco/src/rtl/top_err_ctrl.sv",
    "build/pre_eco/src/rtl/top_out_fifo.sv",
    "build/pre_eco/src/rtl/top_packer.sv"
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
      "build/pre_eco/src/tb/pce_model.sv",
      "build/pre_eco/src/tb/pce_stimulus.sv",
      "build/pre_eco/src/tb/pce_scoreboard.sv",
      "build/pre_eco/src/tb/pce_tb.sv"
    ],
    "inc": [
      "build/pre_eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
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
  "spec": "build/pre_eco/src/doc/interface.rst",
  "model": "build/pre_eco/src/tb/pce_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "pce_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pce_top.sdc"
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
