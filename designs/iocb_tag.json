{
  "top": "iocb_tag",
  "files": [
    "rtl/iocb_pkg.sv",
    "rtl/iocb_bist_compare.sv",
    "rtl/iocb_sram_256x64.sv",
    "rtl/iocb_sram_256x128.sv",
    "rtl/iocb_tag_pin.sv",
    "rtl/iocb_tag_lookup.sv",
    "rtl/iocb_tag_ctrl.sv",
    "rtl/iocb_merge.sv",
    "rtl/iocb_tag.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "iocb_tb",
    "files": [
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
      "rtl/iocb.sv",
      "model/iocb_ref_pkg.sv",
      "tb/iocb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tag",
    "plusargs": [
      "+test=workload",
      "+test=power",
      "+test=resets",
      "+test=same_line",
      "+test=cache",
      "+test=tag_order",
      "+test=snoops",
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
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/iocb_tag_func.sdc"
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
