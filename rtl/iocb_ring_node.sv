// Register ring node
module iocb_ring_node
  import iocb_pkg::*;
(
  input  logic              ring_clk,
  input  logic              rst_n,

  // ring
  input  logic [3:0]        ring_in_node,
  input  logic              ring_in_valid,
  output logic              ring_in_ready,
  input  logic [RING_W-1:0] ring_in_data,
  output logic              ring_out_valid,
  input  logic              ring_out_ready,
  output logic [RING_W-1:0] ring_out_data,

  // register accesses
  output logic              access_valid,
  input  logic              access_ready,
  output logic              access_write,
  output logic [7:0]        access_addr,
  output logic [31:0]       access_wdata,
  input  logic              access_done,
  input  logic [31:0]       access_rdata
);

endmodule
