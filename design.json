{
  "top": "cappadocia_rdo",
  "files": [
    "rtl/rdo_pkg.sv",
    "rtl/rdo_clock_gate.sv",
    "rtl/rdo_reset_sync.sv",
    "rtl/rdo_skid_buffer.sv",
    "rtl/rdo_sram_2p.sv",
    "rtl/rdo_src_buffer.sv",
    "rtl/rdo_cand_intake.sv",
    "rtl/rdo_fwd_transform.sv",
    "rtl/rdo_coef_store.sv",
    "rtl/rdo_rd_estimate.sv",
    "rtl/rdo_decision.sv",
    "rtl/rdo_quant.sv",
    "rtl/rdo_level_out.sv",
    "rtl/rdo_dequant.sv",
    "rtl/rdo_inv_transform.sv",
    "rtl/rdo_recon.sv",
    "rtl/rdo_axil_regs.sv",
    "rtl/cappadocia_rdo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.0,
      "target_ns": 7.0
    },
    {
      "port": "axil_clk",
      "period_ns": 14.0,
      "target_ns": 14.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cappadocia_rdo_tb",
    "files": [
      "tb/rdo_model.sv",
      "tb/cappadocia_rdo_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=turnaround +seed=2",
      "+test=backpressure +seed=3",
      "+test=single +seed=4",
      "+test=settings +seed=5",
      "+test=core_reset +seed=6",
      "+test=axil_reset +seed=7",
      "+test=resets +seed=8",
      "+test=axil +seed=9",
      "+test=extremes +seed=10",
      "+test=static +seed=11",
      "+test=protocol +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/cappadocia_rdo_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
