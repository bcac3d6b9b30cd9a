{
  "top": "iocb",
  "files": [
    "rtl/iocb_pkg.sv",
    "rtl/iocb_bist_compare.sv",
    "rtl/iocb_sram_256x64.sv",
    "rtl/iocb_sram_256x128.sv",
    "rtl/iocb_sram_64x256.sv",
    "rtl/iocb_rf_64x64.sv",
    "rtl/iocb_rf_32x46.sv",
    "rtl/iocb_clock_gate.sv",
    "rtl/iocb_sync.sv",
    "rtl/iocb_reset_sync.sv",
    "rtl/iocb_clamp_and.sv",
    "rtl/iocb_clamp_or.sv",
    "rtl/iocb_iso.sv",
    "rtl/iocb_passthru.sv",
    "rtl/iocb_ring_node.sv",
    "rtl/iocb_regs.sv",
    "rtl/iocb_bist.sv",
    "rtl/iocb_axi_slave.sv",
    "rtl/iocb_wbuf.sv",
    "rtl/iocb_rbuf.sv",
    "rtl/iocb_tracker_arbiter.sv",
    "rtl/iocb_tracker_engine.sv",
    "rtl/iocb_tracker.sv",
    "rtl/iocb_chi_link_arbiter.sv",
    "rtl/iocb_chi_link_credit.sv",
    "rtl/iocb_chi_link_grant.sv",
    "rtl/iocb_chi_link.sv",
    "rtl/iocb_tag_pin.sv",
    "rtl/iocb_tag_lookup.sv",
    "rtl/iocb_tag_ctrl.sv",
    "rtl/iocb_merge.sv",
    "rtl/iocb_tag.sv",
    "rtl/iocb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "iocb_tb",
    "files": [
      "model/iocb_ref_pkg.sv",
      "tb/iocb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=power",
      "+test=resets",
      "+test=same_line",
      "+test=cache",
      "+test=tag_order",
      "+test=snoops",
      "+test=corners",
      "+test=errors",
      "+test=bist",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/iocb_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "iocb_tag"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/iocb_tag_on.sdc"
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
