// Write buffer
module iocb_wbuf
  import iocb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // slot allocation and release
  output logic                  alloc_valid,
  output logic [SLOT_W-1:0]     alloc_slot,
  input  logic                  alloc_take,
  input  logic                  free_valid,
  input  logic [SLOT_W-1:0]     free_slot,

  // beat writes from the AXI slave
  input  logic                  wr_valid,
  input  logic [SLOT_W-1:0]     wr_slot,
  input  logic                  wr_beat,
  input  logic [DATA_W-1:0]     wr_data,
  input  logic [STRB_W-1:0]     wr_strb,

  // beat reads, data two cycles after acceptance
  input  logic                  rd_valid,
  output logic                  rd_ready,
  input  logic [SLOT_W-1:0]     rd_slot,
  input  logic                  rd_beat,
  output logic [DATA_W-1:0]     rd_data,
  output logic [STRB_W-1:0]     rd_strb,

  // march BIST of data0, data1 and mask
  input  logic                  bist_active,
  input  logic [2:0]            bist_select,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_write,
  input  logic                  bist_read,
  input  logic                  bist_pattern,
  input  logic                  bist_clear,
  output logic [2:0]            bist_fail
);

endmodule
