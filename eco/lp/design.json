{
  "top": "ncm",
  "files": [
    "build/ncm_sinr_lp/rtl/ncm_averager.sv",
    "build/ncm_sinr_lp/rtl/ncm_averager_clamp.sv",
    "build/ncm_sinr_lp/rtl/ncm_averager_energy.sv",
    "build/ncm_sinr_lp/rtl/ncm_averager_term.sv",
    "build/ncm_sinr_lp/rtl/ncm_axil.sv",
    "build/ncm_sinr_lp/rtl/ncm_bcast.sv",
    "build/ncm_sinr_lp/rtl/ncm_butterfly.sv",
    "build/ncm_sinr_lp/rtl/ncm_butterfly_multiply.sv",
    "build/ncm_sinr_lp/rtl/ncm_cand_list.sv",
    "build/ncm_sinr_lp/rtl/ncm_capture.sv",
    "build/ncm_sinr_lp/rtl/ncm_clock_gate.sv",
    "build/ncm_sinr_lp/rtl/ncm_db_code.sv",
    "build/ncm_sinr_lp/rtl/ncm_gold_jump.sv",
    "build/ncm_sinr_lp/rtl/ncm_lane.sv",
    "build/ncm_sinr_lp/rtl/ncm_lane_threshold.sv",
    "build/ncm_sinr_lp/rtl/ncm_nrs_est.sv",
    "build/ncm_sinr_lp/rtl/ncm_peak_search.sv",
    "build/ncm_sinr_lp/rtl/ncm_reset_sync.sv",
    "build/ncm_sinr_lp/rtl/ncm_seq.sv",
    "build/ncm_sinr_lp/rtl/ncm_seq_control.sv",
    "build/ncm_sinr_lp/rtl/ncm_sram_256x32.sv",
    "build/ncm_sinr_lp/rtl/ncm_sram_64x64.sv",
    "build/ncm_sinr_lp/rtl/ncm_strip.sv",
    "build/ncm_sinr_lp/rtl/ncm_twiddle.sv",
    "build/ncm_sinr_lp/rtl/ncm_twiddle_rom.sv",
    "build/ncm_sinr_lp/rtl/ncm_zc_rom.sv",
    "build/ncm_sinr_lp/rtl/ncm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.51,
      "target_ns": 6.51
    },
    {
      "port": "axi_clk",
      "period_ns": 13.02,
      "target_ns": 13.02
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ncm_tb",
    "files": [
      "build/ncm_sinr_lp/tb/ncm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_m1",
      "tests/cases_sinr/strong_cell",
      "tests/cases_sinr/lone_full_scale"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_cell",
      "+test=no_cell +extra_case=../cases_sinr/lone_full_scale",
      "+test=offsets",
      "+test=bad_tags +extra_case=../cases_sinr/strong_cell",
      "+test=ties",
      "+test=registers",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=late_re",
      "+test=stalls",
      "+test=sinr"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ncm_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_occasion_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
