// IOCB constants
package iocb_pkg;

  // address and data
  localparam int ADDR_W = 40;
  localparam int LINE_W = 34;
  localparam int ID_W = 8;
  localparam int DATA_W = 256;
  localparam int STRB_W = 32;
  localparam int TAG_W = 4;
  localparam int BEAT_TAG_W = 8;
  localparam int LINE_TAG_W = 16;

  // buffers and tables
  localparam int RBUF_SLOTS = 64;
  localparam int WBUF_SLOTS = 64;
  localparam int SLOT_W = 6;
  localparam int WBQ_ENTRIES = 24;
  localparam int ENTRY_W = 6;
  localparam int BQ_DEPTH = 32;
  localparam int BQ_W = 5;
  localparam int FILL_ENTRIES = 8;

  // register ring packet: kind, node, register address, data
  localparam int RING_W = 2 + 4 + 8 + 32;

  // downstream flits
  localparam int OPCODE_W = 4;
  localparam int TXNID_W = 8;
  localparam int REQ_FLIT_W = OPCODE_W + TXNID_W + ADDR_W;
  localparam int RSP_FLIT_W = OPCODE_W + TXNID_W + 2;
  localparam int SNP_FLIT_W = OPCODE_W + TXNID_W + ADDR_W;
  localparam int DAT_FLIT_W = OPCODE_W + TXNID_W + 1 + 2 + DATA_W + STRB_W + BEAT_TAG_W;

  // request opcodes
  localparam logic [3:0] REQ_READ_ONCE = 4'h1;
  localparam logic [3:0] REQ_READ_UNIQUE = 4'h2;
  localparam logic [3:0] REQ_WRITE_UNIQUE_FULL = 4'h3;
  localparam logic [3:0] REQ_WRITE_UNIQUE_PTL = 4'h4;
  localparam logic [3:0] REQ_WRITE_BACK_FULL = 4'h5;
  localparam logic [3:0] REQ_READ_TAG_SHARED = 4'h6;
  localparam logic [3:0] REQ_READ_TAG_UNIQUE = 4'h7;
  localparam logic [3:0] REQ_WRITE_BACK_TAG = 4'h8;

  // response opcodes
  localparam logic [3:0] RSP_COMP_DBID = 4'h1;
  localparam logic [3:0] RSP_SNP_RESP = 4'h2;

  // snoop opcodes
  localparam logic [3:0] SNP_UNIQUE = 4'h1;
  localparam logic [3:0] SNP_TAG_UNIQUE = 4'h2;

  // data opcodes
  localparam logic [3:0] DAT_COMP_DATA = 4'h1;
  localparam logic [3:0] DAT_NON_COPY_BACK = 4'h2;
  localparam logic [3:0] DAT_COPY_BACK = 4'h3;
  localparam logic [3:0] DAT_SNP_RESP_DATA = 4'h4;
  localparam logic [3:0] DAT_WRITE_CANCEL = 4'h5;

  // cache states on responses
  localparam logic [1:0] STATE_I = 2'd0;
  localparam logic [1:0] STATE_SC = 2'd1;
  localparam logic [1:0] STATE_UC = 2'd2;
  localparam logic [1:0] STATE_UD = 2'd3;

  // transaction ID ranges
  localparam logic [7:0] TXNID_TRACKER = 8'h40;
  localparam logic [7:0] TXNID_WBQ = 8'h80;
  localparam logic [7:0] TXNID_TAG_FILL = 8'hA0;
  localparam logic [7:0] TXNID_TAG_WB = 8'hA8;

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

endpackage
