// IOCB top-level testbench
module iocb_tb;
  import iocb_pkg::*;
  import iocb_ref_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // test pins
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [12:0] scan_in = '0;
  logic [12:0] scan_out;

  // AXI4
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [ID_W-1:0] axi_awid = '0;
  logic [ADDR_W-1:0] axi_awaddr = '0;
  logic [7:0] axi_awlen = '0;
  logic [2:0] axi_awsize = '0;
  logic [1:0] axi_awburst = '0;
  logic [5:0] axi_awuser = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [DATA_W-1:0] axi_wdata = '0;
  logic [STRB_W-1:0] axi_wstrb = '0;
  logic axi_wlast = 1'b0;
  logic [BEAT_TAG_W-1:0] axi_wuser = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [ID_W-1:0] axi_bid;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [ID_W-1:0] axi_arid = '0;
  logic [ADDR_W-1:0] axi_araddr = '0;
  logic [7:0] axi_arlen = '0;
  logic [2:0] axi_arsize = '0;
  logic [1:0] axi_arburst = '0;
  logic [4:0] axi_aruser = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [ID_W-1:0] axi_rid;
  logic [DATA_W-1:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic [BEAT_TAG_W-1:0] axi_ruser;

  // downstream link
  logic chi_txreq_flitv;
  logic [REQ_FLIT_W-1:0] chi_txreq_flit;
  logic chi_txreq_lcrdv = 1'b0;
  logic chi_txrsp_flitv;
  logic [RSP_FLIT_W-1:0] chi_txrsp_flit;
  logic chi_txrsp_lcrdv = 1'b0;
  logic chi_txdat_flitv;
  logic [DAT_FLIT_W-1:0] chi_txdat_flit;
  logic chi_txdat_lcrdv = 1'b0;
  logic chi_rxrsp_flitv = 1'b0;
  logic [RSP_FLIT_W-1:0] chi_rxrsp_flit = '0;
  logic chi_rxrsp_lcrdv;
  logic chi_rxdat_flitv = 1'b0;
  logic [DAT_FLIT_W-1:0] chi_rxdat_flit = '0;
  logic chi_rxdat_lcrdv;
  logic chi_rxsnp_flitv = 1'b0;
  logic [SNP_FLIT_W-1:0] chi_rxsnp_flit = '0;
  logic chi_rxsnp_lcrdv;

  // display pass-through
  logic [287:0] disp_in = '0;
  logic [287:0] disp_out;

  // register ring
  logic [3:0] ring_in_node = 4'h5;
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [RING_W-1:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_ready = 1'b0;
  logic [RING_W-1:0] ring_out_data;

  iocb dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_awuser      (axi_awuser),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_wuser       (axi_wuser),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_aruser      (axi_aruser),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .axi_ruser       (axi_ruser),
    .chi_txreq_flitv (chi_txreq_flitv),
    .chi_txreq_flit  (chi_txreq_flit),
    .chi_txreq_lcrdv (chi_txreq_lcrdv),
    .chi_txrsp_flitv (chi_txrsp_flitv),
    .chi_txrsp_flit  (chi_txrsp_flit),
    .chi_txrsp_lcrdv (chi_txrsp_lcrdv),
    .chi_txdat_flitv (chi_txdat_flitv),
    .chi_txdat_flit  (chi_txdat_flit),
    .chi_txdat_lcrdv (chi_txdat_lcrdv),
    .chi_rxrsp_flitv (chi_rxrsp_flitv),
    .chi_rxrsp_flit  (chi_rxrsp_flit),
    .chi_rxrsp_lcrdv (chi_rxrsp_lcrdv),
    .chi_rxdat_flitv (chi_rxdat_flitv),
    .chi_rxdat_flit  (chi_rxdat_flit),
    .chi_rxdat_lcrdv (chi_rxdat_lcrdv),
    .chi_rxsnp_flitv (chi_rxsnp_flitv),
    .chi_rxsnp_flit  (chi_rxsnp_flit),
    .chi_rxsnp_lcrdv (chi_rxsnp_lcrdv),
    .disp_in         (disp_in),
    .disp_out        (disp_out),
    .ring_in_node    (ring_in_node),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (ring_out_ready),
    .ring_out_data   (ring_out_data)
  );

  `include "iocb_tb_util.svh"
  `include "iocb_tb_checks.svh"
  `include "iocb_tb_axi.svh"
  `include "iocb_tb_home.svh"
  `include "iocb_tb_ring.svh"
  `include "iocb_tb_tests.svh"

endmodule
