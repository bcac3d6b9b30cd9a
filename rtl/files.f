rtl/iocb_pkg.sv
rtl/iocb_bist_compare.sv
rtl/iocb_sram_256x64.sv
rtl/iocb_sram_256x128.sv
rtl/iocb_sram_64x256.sv
rtl/iocb_rf_64x64.sv
rtl/iocb_rf_32x46.sv
rtl/iocb_clock_gate.sv
rtl/iocb_sync.sv
rtl/iocb_reset_sync.sv
rtl/iocb_clamp_and.sv
rtl/iocb_clamp_or.sv
rtl/iocb_iso.sv
rtl/iocb_passthru.sv
rtl/iocb_ring_node.sv
rtl/iocb_regs.sv
rtl/iocb_bist.sv
rtl/iocb_axi_slave.sv
rtl/iocb_wbuf.sv
rtl/iocb_rbuf.sv
rtl/iocb_tracker_arbiter.sv
rtl/iocb_tracker_engine.sv
rtl/iocb_tracker.sv
rtl/iocb_chi_link_arbiter.sv
rtl/iocb_chi_link_credit.sv
rtl/iocb_chi_link_grant.sv
rtl/iocb_chi_link.sv
rtl/iocb_tag_pin.sv
rtl/iocb_tag_lookup.sv
rtl/iocb_tag_ctrl.sv
rtl/iocb_merge.sv
rtl/iocb_tag.sv
rtl/iocb.sv
