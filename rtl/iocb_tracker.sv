// Line tracker and write-back queue
module iocb_tracker
  import iocb_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // write lines from the AXI slave
  input  logic                  wq_valid,
  output logic                  wq_ready,
  input  logic [LINE_W-1:0]     wq_line,
  input  logic [SLOT_W-1:0]     wq_slot,
  input  logic                  wq_full,
  input  logic [3:0]            wq_gmask,
  input  logic [LINE_TAG_W-1:0] wq_tags,
  input  logic [3:0]            wq_tmask,
  input  logic                  wq_tagged,
  input  logic                  wq_check,
  input  logic                  wq_update,
  input  logic [TAG_W-1:0]      wq_devtag,
  input  logic [BQ_W-1:0]       wq_bidx,

  // line completions to the AXI slave
  output logic                  wc_valid,
  output logic [BQ_W-1:0]       wc_bidx,
  output logic                  wc_error,

  // write-buffer reads and release
  output logic                  wb_rd_valid,
  input  logic                  wb_rd_ready,
  output logic [SLOT_W-1:0]     wb_rd_slot,
  output logic                  wb_rd_beat,
  input  logic [DATA_W-1:0]     wb_rd_data,
  input  logic [STRB_W-1:0]     wb_rd_strb,
  output logic                  wb_free_valid,
  output logic [SLOT_W-1:0]     wb_free_slot,

  // fetches into the read buffer
  output logic                  fetch_valid,
  input  logic                  fetch_ready,
  output logic [ENTRY_W-1:0]    fetch_entry,
  output logic [LINE_W-1:0]     fetch_line,
  output logic                  fetch_again,
  output logic [SLOT_W-1:0]     fetch_again_slot,
  input  logic [SLOT_W-1:0]     fetch_slot,
  input  logic                  fetch_done_valid,
  input  logic [ENTRY_W-1:0]    fetch_done_entry,

  // fetched-line reads and release
  output logic                  aux_rd_valid,
  input  logic                  aux_rd_ready,
  output logic [SLOT_W-1:0]     aux_rd_slot,
  output logic                  aux_rd_beat,
  input  logic [DATA_W-1:0]     aux_rd_data,
  output logic                  aux_free_valid,
  output logic [SLOT_W-1:0]     aux_free_slot,

  // tag checks, commits and merges
  output logic                  wr_lookup_valid,
  input  logic                  wr_lookup_ready,
  output logic [ENTRY_W-1:0]    wr_lookup_entry,
  output logic [LINE_W-1:0]     wr_lookup_line,
  output logic [TAG_W-1:0]      wr_lookup_devtag,
  output logic                  wr_lookup_check,
  output logic                  wr_lookup_update,
  output logic [3:0]            wr_lookup_gmask,
  input  logic                  wr_result_valid,
  input  logic [ENTRY_W-1:0]    wr_result_entry,
  input  logic                  wr_result_pass,
  output logic                  commit_valid,
  input  logic                  commit_ready,
  output logic [LINE_W-1:0]     commit_line,
  output logic [LINE_TAG_W-1:0] commit_tags,
  output logic [3:0]            commit_tmask,
  output logic                  merge_valid,
  output logic                  merge_beat,
  output logic [DATA_W-1:0]     merge_fetch,
  output logic [DATA_W-1:0]     merge_data,
  output logic [STRB_W-1:0]     merge_strb,
  output logic [LINE_W-1:0]     merge_line,
  output logic [LINE_TAG_W-1:0] merge_tags,
  output logic [3:0]            merge_tmask,
  input  logic                  merge_out_valid,
  input  logic [DATA_W-1:0]     merge_out_data,

  // requests to the link
  output logic                  txq_valid,
  input  logic                  txq_ready,
  output logic [OPCODE_W-1:0]   txq_opcode,
  output logic [TXNID_W-1:0]    txq_txnid,
  output logic [LINE_W-1:0]     txq_line,

  // write grants from the link
  input  logic                  rsp_valid,
  input  logic [TXNID_W-1:0]    rsp_txnid,

  // data beats to the link, two credits reserved a line
  input  logic                  dat_credit_ok,
  output logic                  dat_reserve,
  output logic                  dat_valid,
  output logic [OPCODE_W-1:0]   dat_opcode,
  output logic [TXNID_W-1:0]    dat_txnid,
  output logic                  dat_beat,
  output logic [DATA_W-1:0]     dat_data,
  output logic [STRB_W-1:0]     dat_strb,
  output logic [BEAT_TAG_W-1:0] dat_tag,

  // data-line snoops
  input  logic                  snp_valid,
  output logic                  snp_ready,
  input  logic [TXNID_W-1:0]    snp_txnid,
  input  logic [LINE_W-1:0]     snp_line,
  output logic                  srsp_valid,
  input  logic                  srsp_ready,
  output logic [TXNID_W-1:0]    srsp_txnid,

  // activity
  output logic                  busy,
  output logic                  tag_busy,
  output logic                  check_fail,

  // march BIST of the payload
  input  logic                  bist_active,
  input  logic                  bist_select,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_write,
  input  logic                  bist_read,
  input  logic                  bist_pattern,
  input  logic                  bist_clear,
  output logic                  bist_fail
);

endmodule
