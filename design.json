{
  "top": "nooksack_dll",
  "files": [
    "rtl/dll_pkg.sv",
    "rtl/ahb_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/credit_return.sv",
    "rtl/dl_control.sv",
    "rtl/mbist_control.sv",
    "rtl/nooksack_dll.sv",
    "rtl/replay_buffer.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_align.sv",
    "rtl/rx_credit.sv",
    "rtl/rx_dllp.sv",
    "rtl/rx_egress.sv",
    "rtl/rx_fifo.sv",
    "rtl/rx_tlp_check.sv",
    "rtl/sample_pipe.sv",
    "rtl/sram_1p_256x16.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/tx_arbiter.sv",
    "rtl/tx_credit.sv",
    "rtl/tx_desc_fifo.sv",
    "rtl/tx_dllp.sv",
    "rtl/tx_fetch.sv",
    "rtl/tx_framer.sv",
    "rtl/tx_ingress.sv",
    "rtl/tx_lcrc.sv",
    "rtl/tx_mux.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "lclk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "sclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "cclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lclk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "sclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nooksack_dll_tb",
    "files": [
      "tb/pcie_tlp_pkg.sv",
      "tb/dll_model_pkg.sv",
      "tb/pipe_partner.sv",
      "tb/tl_tx_driver.sv",
      "tb/tl_rx_sink.sv",
      "tb/ahb_master.sv",
      "tb/sample_checker.sv",
      "tb/nooksack_dll_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=replay",
      "+test=vcswitch",
      "+test=errors",
      "+test=rxflow",
      "+test=credits",
      "+test=nakgrant",
      "+test=cclkreset",
      "+test=table",
      "+test=resets +seed=3",
      "+test=testmode",
      "+test=datacredits"
    ]
  },
  "spec": "doc/specification.rst",
  "model": [
    "tb/dll_model_pkg.sv",
    "model/gobackn.m",
    "model/grant_pipeline.m"
  ],
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_cycles_per_tlp",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
