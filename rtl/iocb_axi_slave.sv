// AXI4 slave
module iocb_axi_slave
  import iocb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  tag_enable,

  // AXI4 write address, data and response
  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [ID_W-1:0]       axi_awid,
  input  logic [ADDR_W-1:0]     axi_awaddr,
  input  logic [7:0]            axi_awlen,
  input  logic [2:0]            axi_awsize,
  input  logic [1:0]            axi_awburst,
  input  logic [5:0]            axi_awuser,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [DATA_W-1:0]     axi_wdata,
  input  logic [STRB_W-1:0]     axi_wstrb,
  input  logic                  axi_wlast,
  input  logic [BEAT_TAG_W-1:0] axi_wuser,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [ID_W-1:0]       axi_bid,
  output logic [1:0]            axi_bresp,

  // AXI4 read address
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  input  logic [ID_W-1:0]       axi_arid,
  input  logic [ADDR_W-1:0]     axi_araddr,
  input  logic [7:0]            axi_arlen,
  input  logic [2:0]            axi_arsize,
  input  logic [1:0]            axi_arburst,
  input  logic [4:0]            axi_aruser,

  // read lines to the read buffer
  output logic                  rd_req_valid,
  input  logic                  rd_req_ready,
  output logic [LINE_W-1:0]     rd_req_line,
  output logic [1:0]            rd_req_beats,
  output logic [ID_W-1:0]       rd_req_id,
  output logic                  rd_req_last,
  output logic                  rd_req_tagged,
  output logic                  rd_req_check,
  output logic [TAG_W-1:0]      rd_req_devtag,
  output logic                  rd_req_error,

  // write-buffer slots and data
  input  logic                  wb_alloc_valid,
  input  logic [SLOT_W-1:0]     wb_alloc_slot,
  output logic                  wb_alloc_take,
  output logic                  wb_wr_valid,
  output logic [SLOT_W-1:0]     wb_wr_slot,
  output logic                  wb_wr_beat,
  output logic [DATA_W-1:0]     wb_wr_data,
  output logic [STRB_W-1:0]     wb_wr_strb,

  // write lines to the tracker
  output logic                  wq_valid,
  input  logic                  wq_ready,
  output logic [LINE_W-1:0]     wq_line,
  output logic [SLOT_W-1:0]     wq_slot,
  output logic                  wq_full,
  output logic [3:0]            wq_gmask,
  output logic [LINE_TAG_W-1:0] wq_tags,
  output logic [3:0]            wq_tmask,
  output logic                  wq_tagged,
  output logic                  wq_check,
  output logic                  wq_update,
  output logic [TAG_W-1:0]      wq_devtag,
  output logic [BQ_W-1:0]       wq_bidx,

  // line completions from the tracker
  input  logic                  wc_valid,
  input  logic [BQ_W-1:0]       wc_bidx,
  input  logic                  wc_error,

  // activity
  output logic                  busy
);

endmodule
