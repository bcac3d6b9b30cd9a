// Read buffer
module iocb_rbuf
  import iocb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // read lines from the AXI slave
  input  logic                  rd_req_valid,
  output logic                  rd_req_ready,
  input  logic [LINE_W-1:0]     rd_req_line,
  input  logic [1:0]            rd_req_beats,
  input  logic [ID_W-1:0]       rd_req_id,
  input  logic                  rd_req_last,
  input  logic                  rd_req_tagged,
  input  logic                  rd_req_check,
  input  logic [TAG_W-1:0]      rd_req_devtag,
  input  logic                  rd_req_error,

  // AXI4 read data
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [ID_W-1:0]       axi_rid,
  output logic [DATA_W-1:0]     axi_rdata,
  output logic [1:0]            axi_rresp,
  output logic                  axi_rlast,
  output logic [BEAT_TAG_W-1:0] axi_ruser,

  // read requests to the link
  output logic                  rq_valid,
  input  logic                  rq_ready,
  output logic [OPCODE_W-1:0]   rq_opcode,
  output logic [TXNID_W-1:0]    rq_txnid,
  output logic [LINE_W-1:0]     rq_line,

  // line data from the link
  input  logic                  rxd_valid,
  input  logic [SLOT_W-1:0]     rxd_slot,
  input  logic                  rxd_beat,
  input  logic [DATA_W-1:0]     rxd_data,
  input  logic [BEAT_TAG_W-1:0] rxd_tag,

  // fetches of partial-write lines for the tracker
  input  logic                  fetch_valid,
  output logic                  fetch_ready,
  input  logic [ENTRY_W-1:0]    fetch_entry,
  input  logic [LINE_W-1:0]     fetch_line,
  input  logic                  fetch_again,
  input  logic [SLOT_W-1:0]     fetch_again_slot,
  output logic [SLOT_W-1:0]     fetch_slot,
  output logic                  fetch_done_valid,
  output logic [ENTRY_W-1:0]    fetch_done_entry,

  // fetched-line reads for merges and snoop data, two cycles after acceptance
  input  logic                  aux_rd_valid,
  output logic                  aux_rd_ready,
  input  logic [SLOT_W-1:0]     aux_rd_slot,
  input  logic                  aux_rd_beat,
  output logic [DATA_W-1:0]     aux_rd_data,
  input  logic                  aux_free_valid,
  input  logic [SLOT_W-1:0]     aux_free_slot,

  // tag lookups of tagged reads
  output logic                  lookup_valid,
  input  logic                  lookup_ready,
  output logic [SLOT_W-1:0]     lookup_slot,
  output logic [LINE_W-1:0]     lookup_line,
  output logic [TAG_W-1:0]      lookup_devtag,
  output logic                  lookup_check,
  input  logic                  result_valid,
  input  logic [SLOT_W-1:0]     result_slot,
  input  logic                  result_hit,
  input  logic [LINE_TAG_W-1:0] result_tags,
  input  logic [1:0]            result_fail,

  // activity
  output logic                  busy,
  output logic                  tag_busy,
  output logic                  check_fail,

  // march BIST of data0 and data1
  input  logic                  bist_active,
  input  logic [1:0]            bist_select,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_write,
  input  logic                  bist_read,
  input  logic                  bist_pattern,
  input  logic                  bist_clear,
  output logic [1:0]            bist_fail
);

endmodule
