// Registers and tag power control
module iocb_regs
  import iocb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // register accesses from the ring node
  input  logic        access_valid,
  output logic        access_ready,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,

  // tag power controls
  output logic        tag_clock_enable,
  output logic        tag_rst_n,
  output logic        clamp_close,
  output logic        tag_enable,
  output logic        tag_snoop_ao,
  output logic        flush_req,
  input  logic        flush_done,
  input  logic        tag_idle,
  input  logic        dir_init_done,

  // BIST
  output logic        bist_start,
  output logic [10:0] bist_mask,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [10:0] bist_fail,

  // event counts
  input  logic        read_line_event,
  input  logic        write_line_event,
  input  logic        check_fail_event
);

endmodule
