// March BIST controller
module iocb_bist
  import iocb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // control
  input  logic        start,
  input  logic [10:0] mask,
  output logic        busy,
  output logic        done,
  output logic [10:0] fail,

  // march steps to the memory wrappers
  output logic        bist_active,
  output logic [10:0] bist_select,
  output logic [7:0]  bist_addr,
  output logic        bist_write,
  output logic        bist_read,
  output logic        bist_pattern,
  output logic        bist_clear,
  input  logic [10:0] bist_fail
);

endmodule
