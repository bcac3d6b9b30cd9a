// Downstream link
module iocb_chi_link
  import iocb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  tag_snoop_ao,

  // downstream channels
  output logic                  chi_txreq_flitv,
  output logic [REQ_FLIT_W-1:0] chi_txreq_flit,
  input  logic                  chi_txreq_lcrdv,
  output logic                  chi_txrsp_flitv,
  output logic [RSP_FLIT_W-1:0] chi_txrsp_flit,
  input  logic                  chi_txrsp_lcrdv,
  output logic                  chi_txdat_flitv,
  output logic [DAT_FLIT_W-1:0] chi_txdat_flit,
  input  logic                  chi_txdat_lcrdv,
  input  logic                  chi_rxrsp_flitv,
  input  logic [RSP_FLIT_W-1:0] chi_rxrsp_flit,
  output logic                  chi_rxrsp_lcrdv,
  input  logic                  chi_rxdat_flitv,
  input  logic [DAT_FLIT_W-1:0] chi_rxdat_flit,
  output logic                  chi_rxdat_lcrdv,
  input  logic                  chi_rxsnp_flitv,
  input  logic [SNP_FLIT_W-1:0] chi_rxsnp_flit,
  output logic                  chi_rxsnp_lcrdv,

  // read requests from the read buffer
  input  logic                  rq_valid,
  output logic                  rq_ready,
  input  logic [OPCODE_W-1:0]   rq_opcode,
  input  logic [TXNID_W-1:0]    rq_txnid,
  input  logic [LINE_W-1:0]     rq_line,

  // line data to the read buffer
  output logic                  rxd_valid,
  output logic [SLOT_W-1:0]     rxd_slot,
  output logic                  rxd_beat,
  output logic [DATA_W-1:0]     rxd_data,
  output logic [BEAT_TAG_W-1:0] rxd_tag,

  // tracker requests, grants, data and snoops
  input  logic                  txq_valid,
  output logic                  txq_ready,
  input  logic [OPCODE_W-1:0]   txq_opcode,
  input  logic [TXNID_W-1:0]    txq_txnid,
  input  logic [LINE_W-1:0]     txq_line,
  output logic                  rsp_valid,
  output logic [TXNID_W-1:0]    rsp_txnid,
  output logic                  dat_credit_ok,
  input  logic                  dat_reserve,
  input  logic                  dat_valid,
  input  logic [OPCODE_W-1:0]   dat_opcode,
  input  logic [TXNID_W-1:0]    dat_txnid,
  input  logic                  dat_beat,
  input  logic [DATA_W-1:0]     dat_data,
  input  logic [STRB_W-1:0]     dat_strb,
  input  logic [BEAT_TAG_W-1:0] dat_tag,
  output logic                  snp_valid,
  input  logic                  snp_ready,
  output logic [TXNID_W-1:0]    snp_txnid,
  output logic [LINE_W-1:0]     snp_line,
  input  logic                  srsp_valid,
  output logic                  srsp_ready,
  input  logic [TXNID_W-1:0]    srsp_txnid,

  // tag-line traffic of the tag partition
  input  logic                  treq_valid,
  output logic                  treq_ready,
  input  logic [OPCODE_W-1:0]   treq_opcode,
  input  logic [TXNID_W-1:0]    treq_txnid,
  input  logic [ADDR_W-9:0]     treq_tline,
  output logic                  trsp_valid,
  output logic [TXNID_W-1:0]    trsp_txnid,
  output logic                  tfill_valid,
  output logic [TXNID_W-1:0]    tfill_txnid,
  output logic [1:0]            tfill_state,
  output logic [63:0]           tfill_data,
  input  logic                  tdat_valid,
  output logic                  tdat_ready,
  input  logic [OPCODE_W-1:0]   tdat_opcode,
  input  logic [TXNID_W-1:0]    tdat_txnid,
  input  logic [63:0]           tdat_data,
  output logic                  tsnp_valid,
  input  logic                  tsnp_ready,
  output logic [TXNID_W-1:0]    tsnp_txnid,
  output logic [ADDR_W-9:0]     tsnp_tline,
  input  logic                  tsnp_resp_valid,
  output logic                  tsnp_resp_ready,
  input  logic [TXNID_W-1:0]    tsnp_resp_txnid,

  // activity
  output logic                  busy
);

endmodule
