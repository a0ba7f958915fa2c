{
  "top": "baguala_fec",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p_2048x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_1024x16.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/sb_fifo.sv",
    "rtl/cu_filter.sv",
    "rtl/tdi_transpose_in.sv",
    "rtl/tdi_ctrl.sv",
    "rtl/tdi_bank.sv",
    "rtl/tdi_transpose_out.sv",
    "rtl/uep_table.sv",
    "rtl/depuncture.sv",
    "rtl/vit_bmu.sv",
    "rtl/vit_acs.sv",
    "rtl/vit_pmu.sv",
    "rtl/vit_best_state.sv",
    "rtl/vit_survivor.sv",
    "rtl/vit_traceback.sv",
    "rtl/vit_decoder.sv",
    "rtl/descramble.sv",
    "rtl/msc_out.sv",
    "rtl/forney_deint.sv",
    "rtl/gf_mult.sv",
    "rtl/rs_decoder.sv",
    "rtl/ts_out.sv",
    "rtl/uep_size_rom.sv",
    "rtl/cfg_sync.sv",
    "rtl/ring_regs.sv",
    "rtl/baguala_fec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fec",
      "period_ns": 11.428,
      "target_ns": 11.428
    },
    {
      "port": "clk_demod",
      "period_ns": 15.258,
      "target_ns": 15.258
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "fec_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "demod_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "baguala_fec_tb",
    "files": [
      "tb/baguala_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=transport",
      "+test=r1_branches",
      "+test=framing",
      "+test=table_change",
      "+test=table_rules",
      "+test=reset_ring",
      "+test=reset_demod",
      "+test=reset_fec",
      "+test=overflow",
      "+test=error_free",
      "+test=msc_stall"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/baguala_model/__init__.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_viterbi_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "EN 300 401",
      "EN 300 744"
    ]
  }
}
