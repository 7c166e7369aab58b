{
  "top": "ncm",
  "files": [
    "rtl/ncm_averager.sv",
    "rtl/ncm_averager_term.sv",
    "rtl/ncm_axil.sv",
    "rtl/ncm_bcast.sv",
    "rtl/ncm_butterfly.sv",
    "rtl/ncm_butterfly_multiply.sv",
    "rtl/ncm_cand_list.sv",
    "rtl/ncm_capture.sv",
    "rtl/ncm_clock_gate.sv",
    "rtl/ncm_db_code.sv",
    "rtl/ncm_gold_jump.sv",
    "rtl/ncm_lane.sv",
    "rtl/ncm_lane_threshold.sv",
    "rtl/ncm_nrs_est.sv",
    "rtl/ncm_peak_search.sv",
    "rtl/ncm_reset_sync.sv",
    "rtl/ncm_seq.sv",
    "rtl/ncm_seq_control.sv",
    "rtl/ncm_sram_256x32.sv",
    "rtl/ncm_sram_64x64.sv",
    "rtl/ncm_strip.sv",
    "rtl/ncm_twiddle.sv",
    "rtl/ncm_twiddle_rom.sv",
    "rtl/ncm_zc_rom.sv",
    "rtl/ncm.sv"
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
      "tb/ncm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_cell",
      "+test=no_cell +extra_case=lone_full_scale",
      "+test=offsets",
      "+test=bad_tags +extra_case=strong_cell",
      "+test=ties",
      "+test=registers",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=late_re",
      "+test=stalls",
      "+test=many_cells_default"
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
