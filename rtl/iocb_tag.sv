// IOCB tag partition
module iocb_tag
  import iocb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // scan
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,

  // control and status
  input  logic                  flush_req,
  output logic                  flush_done,
  output logic                  idle,
  output logic                  dir_init_done,

  // read lookup
  input  logic                  rd_lookup_valid,
  output logic                  rd_lookup_ready,
  input  logic [SLOT_W-1:0]     rd_lookup_slot,
  input  logic [LINE_W-1:0]     rd_lookup_line,
  input  logic [TAG_W-1:0]      rd_lookup_devtag,
  input  logic                  rd_lookup_check,
  output logic                  rd_result_valid,
  output logic [SLOT_W-1:0]     rd_result_slot,
  output logic                  rd_result_hit,
  output logic [LINE_TAG_W-1:0] rd_result_tags,
  output logic [1:0]            rd_result_fail,

  // write lookup
  input  logic                  wr_lookup_valid,
  output logic                  wr_lookup_ready,
  input  logic [ENTRY_W-1:0]    wr_lookup_entry,
  input  logic [LINE_W-1:0]     wr_lookup_line,
  input  logic [TAG_W-1:0]      wr_lookup_devtag,
  input  logic                  wr_lookup_check,
  input  logic                  wr_lookup_update,
  input  logic [3:0]            wr_lookup_gmask,
  output logic                  wr_result_valid,
  output logic [ENTRY_W-1:0]    wr_result_entry,
  output logic                  wr_result_pass,

  // tag commit of a full-line write
  input  logic                  commit_valid,
  output logic                  commit_ready,
  input  logic [LINE_W-1:0]     commit_line,
  input  logic [LINE_TAG_W-1:0] commit_tags,
  input  logic [3:0]            commit_tmask,

  // merge of a partial write, one beat a cycle
  input  logic                  merge_valid,
  input  logic                  merge_beat,
  input  logic [DATA_W-1:0]     merge_fetch,
  input  logic [DATA_W-1:0]     merge_data,
  input  logic [STRB_W-1:0]     merge_strb,
  input  logic [LINE_W-1:0]     merge_line,
  input  logic [LINE_TAG_W-1:0] merge_tags,
  input  logic [3:0]            merge_tmask,
  output logic                  merge_out_valid,
  output logic [DATA_W-1:0]     merge_out_data,

  // tag-line requests to the home
  output logic                  treq_valid,
  input  logic                  treq_ready,
  output logic [OPCODE_W-1:0]   treq_opcode,
  output logic [TXNID_W-1:0]    treq_txnid,
  output logic [ADDR_W-9:0]     treq_tline,

  // tag-line responses from the home
  input  logic                  trsp_valid,
  input  logic [TXNID_W-1:0]    trsp_txnid,
  input  logic                  tfill_valid,
  input  logic [TXNID_W-1:0]    tfill_txnid,
  input  logic [1:0]            tfill_state,
  input  logic [63:0]           tfill_data,

  // tag-line data to the home: write-backs and snoop responses
  output logic                  tdat_valid,
  input  logic                  tdat_ready,
  output logic [OPCODE_W-1:0]   tdat_opcode,
  output logic [TXNID_W-1:0]    tdat_txnid,
  output logic [63:0]           tdat_data,

  // tag-line snoops
  input  logic                  tsnp_valid,
  output logic                  tsnp_ready,
  input  logic [TXNID_W-1:0]    tsnp_txnid,
  input  logic [ADDR_W-9:0]     tsnp_tline,
  output logic                  tsnp_resp_valid,
  input  logic                  tsnp_resp_ready,
  output logic [TXNID_W-1:0]    tsnp_resp_txnid,

  // march BIST of the five tag memories
  input  logic                  bist_active,
  input  logic [4:0]            bist_select,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_write,
  input  logic                  bist_read,
  input  logic                  bist_pattern,
  input  logic                  bist_clear,
  output logic [4:0]            bist_fail
);

endmodule
