// Tag cache lookup pipeline
module iocb_tag_lookup
  import iocb_pkg::*;
#(
  parameter int PIN_ENTRIES = 8,
  parameter int PARK_ENTRIES = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 enable,

  // read lookup
  input  logic                                 rd_lookup_valid,
  output logic                                 rd_lookup_ready,
  input  logic [SLOT_W-1:0]                    rd_lookup_slot,
  input  logic [LINE_W-1:0]                    rd_lookup_line,
  input  logic [TAG_W-1:0]                     rd_lookup_devtag,
  input  logic                                 rd_lookup_check,
  output logic                                 rd_result_valid,
  output logic [SLOT_W-1:0]                    rd_result_slot,
  output logic                                 rd_result_hit,
  output logic [LINE_TAG_W-1:0]                rd_result_tags,
  output logic [1:0]                           rd_result_fail,

  // write lookup
  input  logic                                 wr_lookup_valid,
  output logic                                 wr_lookup_ready,
  input  logic [ENTRY_W-1:0]                   wr_lookup_entry,
  input  logic [LINE_W-1:0]                    wr_lookup_line,
  input  logic [TAG_W-1:0]                     wr_lookup_devtag,
  input  logic                                 wr_lookup_check,
  input  logic                                 wr_lookup_update,
  input  logic [3:0]                           wr_lookup_gmask,
  output logic                                 wr_result_valid,
  output logic [ENTRY_W-1:0]                   wr_result_entry,
  output logic                                 wr_result_pass,

  // tag macros
  output logic                                 dir_ce,
  output logic                                 dir_we,
  output logic [7:0]                           dir_addr,
  output logic [127:0]                         dir_wdata,
  input  logic [127:0]                         dir_rdata,
  output logic [3:0]                           way_ce,
  output logic [3:0]                           way_we,
  output logic [7:0]                           way_addr,
  output logic [63:0]                          way_wdata,
  input  logic [3:0][63:0]                     way_rdata,

  // maintenance requests, row writes and sets in flight
  input  logic                                 mnt_valid,
  input  logic [7:0]                           mnt_set,
  input  logic [23:0]                          mnt_tag,
  output logic                                 mnt_go,
  input  logic                                 mnt_p2_valid,
  input  logic [7:0]                           mnt_p2_set,
  input  logic                                 mnt_p2_pick_way,
  input  logic                                 mnt_p2_pick_dirty,
  input  logic [1:0]                           mnt_p2_way,
  input  logic                                 mnt_p3_valid,
  input  logic [7:0]                           mnt_p3_set,
  input  logic                                 write_valid,
  input  logic [7:0]                           write_set,
  input  logic [127:0]                         write_row,
  input  logic [3:0]                           write_way,
  input  logic [63:0]                          write_word,
  input  logic                                 lw_kill,
  input  logic [7:0]                           lw_kill_set,

  // registered macro read, for maintenance
  output logic [63:0]                          macro_word,
  output logic [3:0][1:0]                      macro_states,
  output logic [3:0][23:0]                     macro_tags,
  output logic [3:0]                           macro_tag_equal,
  output logic [3:0]                           macro_hit,
  output logic [1:0]                           macro_pointer,

  // pins
  input  logic [PIN_ENTRIES-1:0]               pin_valid,
  input  logic [PIN_ENTRIES-1:0][31:0]         pin_tline,
  input  logic [PIN_ENTRIES-1:0][1:0]          pin_way,
  input  logic [PIN_ENTRIES-1:0][63:0]         pin_tags,
  input  logic [PIN_ENTRIES-1:0][15:0]         pin_mask,
  input  logic                                 pin_any_free,
  input  logic                                 read_stall,
  output logic                                 pin_inc_valid,
  output logic [PIN_ENTRIES-1:0]               pin_inc_hit,
  output logic                                 pin_new_valid,
  output logic [31:0]                          pin_new_tline,
  output logic [1:0]                           pin_new_way,
  output logic                                 pin_undo,

  // fill table
  input  logic [FILL_ENTRIES-1:0]              fill_busy,
  input  logic [FILL_ENTRIES-1:0]              fill_target,
  input  logic [FILL_ENTRIES-1:0][31:0]        fill_tline,
  input  logic [FILL_ENTRIES-1:0][1:0]         fill_way,
  input  logic [FILL_ENTRIES-1:0]              fill_wb,
  input  logic [FILL_ENTRIES-1:0][63:0]        fill_data,
  input  logic                                 fill_any_free,
  input  logic [2:0]                           fill_free_index,
  input  logic [FILL_ENTRIES-1:0]              fill_wake,
  input  logic                                 wake_any,
  output logic                                 fill_new_valid,
  output logic [31:0]                          fill_new_tline,
  output logic [1:0]                           fill_new_way,
  output logic                                 fill_new_unique,

  output logic                                 busy
);

  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [LINE_W-1:0] line;
    logic [TAG_W-1:0]  devtag;
    logic              check;
  } rd_op_t;

  typedef struct packed {
    logic [ENTRY_W-1:0] entry;
    logic [LINE_W-1:0]  line;
    logic [TAG_W-1:0]   devtag;
    logic               check;
    logic               update;
    logic [3:0]         gmask;
  } wr_op_t;

  localparam int PARK_W = $clog2(PARK_ENTRIES);

  // read lane
  rd_op_t                  rd_fifo [2];
  logic                    rd_wptr;
  logic                    rd_rptr;
  logic [1:0]              rd_count;
  logic [1:0]              rd_count_next;
  rd_op_t                  rd_head;
  logic                    rd_accept;
  logic                    rd_lw_hit;
  logic                    rd_ok;
  logic                    rd_wants;
  logic                    rd_macro;
  logic                    rd_go;
  logic                    lw_rd_valid;
  logic [31:0]             lw_rd_tline;
  logic [1:0]              lw_rd_way;
  logic                    lw_rd_held;
  logic [63:0]             lw_rd_word;
  logic                    rd_p2_valid;
  rd_op_t                  rd_p2_op;
  logic                    rd_p2_lw;
  logic [1:0]              rd_p2_lw_way;
  logic                    rd_p2_lw_held;
  logic [15:0]             rd_p2_lw_slice;
  logic                    rd_p3_valid;
  rd_op_t                  rd_p3_op;
  logic                    rd_p3_lw;
  logic [1:0]              rd_p3_lw_way;
  logic                    rd_p3_lw_held;
  logic [15:0]             rd_p3_lw_slice;
  logic [15:0]             rd_p3_pend_tags;
  logic [3:0]              rd_p3_pend_mask;
  logic                    rd_p3_wb_hit;
  logic [15:0]             rd_p3_wb_slice;
  logic [FILL_ENTRIES-1:0] rd_wb_match;
  logic [15:0]             rd_wb_slice;
  logic [PIN_ENTRIES-1:0]  rd_pin_match;
  logic [15:0]             rd_pend_tags;
  logic [PIN_ENTRIES-1:0][15:0] rd_pin_tags;
  logic [PIN_ENTRIES-1:0][3:0]  rd_pin_mask;
  logic [FILL_ENTRIES-1:0][15:0] rd_wb_tags;
  logic [3:0]              rd_pend_mask;

  // write lane
  wr_op_t                  wr_fifo [2];
  logic                    wr_wptr;
  logic                    wr_rptr;
  logic [1:0]              wr_count;
  logic [1:0]              wr_count_next;
  logic                    wr_accept;
  logic                    replay_valid;
  wr_op_t                  replay_op;
  logic [PARK_W-1:0]       replay_index;
  wr_op_t                  wr_head;
  logic                    wr_head_valid;
  logic                    wr_lw_hit;
  logic                    wr_ok;
  logic                    wr_wants;
  logic                    wr_pick;
  logic                    wr_macro;
  logic                    wr_go;
  logic                    fifo_pop;
  logic                    prefer_wr;
  logic                    lw_wr_valid;
  logic [31:0]             lw_wr_tline;
  logic [1:0]              lw_wr_way;
  logic [1:0]              lw_wr_state;
  logic [63:0]             lw_wr_word;
  logic                    wr_p2_valid;
  wr_op_t                  wr_p2_op;
  logic                    wr_p2_replay;
  logic [PARK_W-1:0]       wr_p2_park;
  logic                    wr_p2_lw;
  logic [1:0]              wr_p2_lw_way;
  logic [1:0]              wr_p2_lw_state;
  logic [15:0]             wr_p2_lw_slice;
  logic                    wr_p3_valid;
  wr_op_t                  wr_p3_op;
  logic                    wr_p3_replay;
  logic [PARK_W-1:0]       wr_p3_park;
  logic                    wr_p3_lw;
  logic [1:0]              wr_p3_lw_way;
  logic [1:0]              wr_p3_lw_state;
  logic [15:0]             wr_p3_lw_slice;
  logic [15:0]             wr_p3_pend_tags;
  logic [3:0]              wr_p3_pend_mask;
  logic [PIN_ENTRIES-1:0]  wr_p3_pin_match;
  logic [FILL_ENTRIES-1:0] wr_p3_fill_match;
  logic [3:0]              wr_p3_pinned_ways;
  logic [3:0]              wr_p3_target_ways;
  logic [1:0]              wr_p3_reserved_way;
  logic [3:0]              wr_pinned_ways;
  logic [3:0]              wr_target_ways;
  logic [1:0]              wr_reserved_way;
  logic [PIN_ENTRIES-1:0]  wr_pin_match;
  logic [PIN_ENTRIES-1:0]  wr_pin_set;
  logic [FILL_ENTRIES-1:0] wr_fill_match;
  logic [FILL_ENTRIES-1:0] wr_fill_set;
  logic [15:0]             wr_pend_tags;
  logic [PIN_ENTRIES-1:0][15:0] wr_pin_tags;
  logic [PIN_ENTRIES-1:0][3:0]  wr_pin_mask;
  logic [3:0]              wr_pend_mask;

  // parked write lookups
  logic [PARK_ENTRIES-1:0] park_valid;
  logic [PARK_ENTRIES-1:0] park_inflight;
  logic [PARK_ENTRIES-1:0] park_ready;
  logic [PARK_ENTRIES-1:0] park_wait_any;
  logic [PARK_ENTRIES-1:0][2:0] park_fill;
  wr_op_t                  park_op [PARK_ENTRIES];
  logic                    park_room;
  logic [PARK_W-1:0]       park_free_index;
  logic [PARK_W-1:0]       park_next_index;
  logic                    park_next_valid;
  logic [PARK_W:0]         park_free_count;

  // shared macro stages
  logic                    mp2_valid;
  logic [23:0]             mp2_tag;
  logic                    macro_read;
  logic                    macro_enable;
  logic [3:0]              mp3_equal;
  logic [3:0]              mp3_hit;
  logic [3:0]              read_hit;
  logic [3:0]              read_dirty;
  logic [3:0]              read_first_dirty;
  logic [3:0]              word_ways;
  logic                    word_pick;
  logic [3:0]              pick_ways;
  logic [63:0]             read_word;

  // write-lane decision
  logic [3:0]              wr_hit_way;
  logic                    wr_hit;
  logic [1:0]              wr_state;
  logic [15:0]             wr_raw;
  logic [15:0]             wr_tags;
  logic [3:0]              wr_bad;
  logic                    wr_pass;
  logic                    wr_good;
  logic [3:0]              pinned_ways;
  logic [3:0]              target_ways;
  logic [PIN_ENTRIES-1:0]  pin_cur;
  logic [FILL_ENTRIES-1:0] fill_cur;
  logic                    has_pin;
  logic [1:0]              pin_reserved_way;
  logic                    victim_conflict;
  logic                    need_pin;
  logic                    pin_blocked;
  logic                    wr_done;
  logic                    wait_fill;
  logic [2:0]              wait_fill_index;
  logic [3:0]              free_ways;
  logic [3:0]              empty_ways;
  logic [1:0]              victim_way;
  logic                    victim_found;
  logic [1:0]              fill_way_choice;
  logic                    alloc;
  logic                    park_now;
  logic                    park_any;
  logic [2:0]              park_fill_index;
  logic                    park_ready_now;

  // read-lane decision
  logic [3:0]              rd_hit_way;
  logic                    rd_held;
  logic                    rd_hit;
  logic [63:0]             hit_word;
  logic [15:0]             rd_hit_slice;
  logic [15:0]             wr_hit_slice;
  logic [15:0]             rd_raw;
  logic [15:0]             rd_tags;
  logic [1:0]              rd_fail;

  function automatic logic [3:0] one_hot(input logic [1:0] index);
    one_hot = 4'b0001 << index;
  endfunction

  function automatic logic [1:0] encode4(input logic [3:0] vector);
    encode4 = '0;
    for (int index = 3; index >= 0; index--) begin
      if (vector[index]) begin
        encode4 = 2'(index);
      end
    end
  endfunction

  function automatic logic [15:0] overlay(input logic [15:0] raw, input logic [15:0] pend, input logic [3:0] mask);
    for (int granule = 0; granule < 4; granule++) begin
      overlay[4*granule +: 4] = mask[granule] ? pend[4*granule +: 4] : raw[4*granule +: 4];
    end
  endfunction

  function automatic logic rmw_conflict(
    input logic [7:0] set,
    input logic       p2_valid,
    input logic [7:0] p2_set,
    input logic       p3_valid,
    input logic [7:0] p3_set,
    input logic       w_valid,
    input logic [7:0] w_set
  );
    rmw_conflict = (p2_valid & (p2_set == set)) | (p3_valid & (p3_set == set)) | (w_valid & (w_set == set));
  endfunction

  // accept read lookups into a two-entry queue at the edge
  assign rd_accept = rd_lookup_valid & rd_lookup_ready;
  assign rd_count_next = rd_count + {1'b0, rd_accept} - {1'b0, rd_go};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_wptr <= 1'b0;
      rd_rptr <= 1'b0;
      rd_count <= '0;
      rd_lookup_ready <= 1'b0;
    end else begin
      rd_wptr <= rd_wptr ^ rd_accept;
      rd_rptr <= rd_rptr ^ rd_go;
      rd_count <= rd_count_next;
      rd_lookup_ready <= enable & (rd_count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (rd_accept) begin
      rd_fifo[rd_wptr] <= {rd_lookup_slot, rd_lookup_line, rd_lookup_devtag, rd_lookup_check};
    end
  end

  assign rd_head = rd_fifo[rd_rptr];

  // accept write lookups the same way
  assign wr_accept = wr_lookup_valid & wr_lookup_ready;
  assign fifo_pop = wr_go & ~replay_valid;
  assign wr_count_next = wr_count + {1'b0, wr_accept} - {1'b0, fifo_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_wptr <= 1'b0;
      wr_rptr <= 1'b0;
      wr_count <= '0;
      wr_lookup_ready <= 1'b0;
    end else begin
      wr_wptr <= wr_wptr ^ wr_accept;
      wr_rptr <= wr_rptr ^ fifo_pop;
      wr_count <= wr_count_next;
      wr_lookup_ready <= enable & (wr_count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (wr_accept) begin
      wr_fifo[wr_wptr] <= {wr_lookup_entry, wr_lookup_line, wr_lookup_devtag, wr_lookup_check, wr_lookup_update, wr_lookup_gmask};
    end
  end

  // replayed lookups go ahead of new ones
  assign wr_head = replay_valid ? replay_op : wr_fifo[wr_rptr];
  assign wr_head_valid = replay_valid | (wr_count != '0);

  // serve a lookup from its last tag word when the block matches; the read direction also keeps a miss, so
  // that a read stream over a block the cache does not hold leaves the macros free
  // Each queue entry is compared before the head is selected, because the result enables the macros.
  assign rd_lw_hit = lw_rd_valid & (rd_rptr ? (lw_rd_tline == rd_fifo[1].line[LINE_W-1:2])
                                            : (lw_rd_tline == rd_fifo[0].line[LINE_W-1:2]));
  assign wr_lw_hit = lw_wr_valid & (~wr_head.update | lw_wr_state[1])
                   & (replay_valid ? (lw_wr_tline == replay_op.line[LINE_W-1:2])
                                   : (wr_rptr ? (lw_wr_tline == wr_fifo[1].line[LINE_W-1:2])
                                              : (lw_wr_tline == wr_fifo[0].line[LINE_W-1:2])));

  // hold an op while a change of its set is in flight
  assign rd_ok = enable & (rd_count != '0) & ~read_stall
               & ~rmw_conflict(rd_head.line[9:2], mnt_p2_valid, mnt_p2_set, mnt_p3_valid, mnt_p3_set, write_valid, write_set);

  // a write lookup also waits one cycle behind a write lookup of its set, so that the table updates of the
  // first are seen by the second
  assign wr_ok = enable & wr_head_valid & (replay_valid | park_room)
               & ~rmw_conflict(wr_head.line[9:2], mnt_p2_valid, mnt_p2_set, mnt_p3_valid, mnt_p3_set, write_valid, write_set)
               & ~(wr_p2_valid & (wr_p2_op.line[9:2] == wr_head.line[9:2]));

  assign mnt_go = enable & mnt_valid & ~write_valid
                & ~rmw_conflict(mnt_set, mnt_p2_valid, mnt_p2_set, mnt_p3_valid, mnt_p3_set, 1'b0, 8'd0)
                & ~(wr_p2_valid & (wr_p2_op.line[9:2] == mnt_set));

  // share the macro port between the lanes; the address is picked from registered state alone, to keep the
  // path to the macro pins short, so a lane served from its last word can cost the other lane one cycle
  assign rd_wants = rd_ok & ~rd_lw_hit;
  assign wr_wants = wr_ok & ~wr_lw_hit;
  assign wr_pick = wr_head_valid & ((rd_count == '0) | prefer_wr);
  assign rd_macro = ~write_valid & ~mnt_valid & rd_wants & ~wr_pick;
  assign wr_macro = ~write_valid & ~mnt_valid & wr_wants & wr_pick;
  assign rd_go = rd_macro | (rd_ok & rd_lw_hit);
  assign wr_go = wr_macro | (wr_ok & wr_lw_hit & ~mnt_go);
  assign macro_read = mnt_go | rd_macro | wr_macro;

  // enable the macros for the op that the address follows before its set interlock is known; a read that
  // does not issue is harmless, because only the op that issued a read uses its data
  assign macro_enable = mnt_valid | (wr_pick ? ~wr_lw_hit : ((rd_count != '0) & ~rd_lw_hit));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_wr <= 1'b0;
    end else if (wr_head_valid & (rd_count != '0)) begin
      prefer_wr <= ~prefer_wr;
    end
  end

  // drive the five macros
  always_comb begin
    if (write_valid) begin
      dir_ce = 1'b1;
      dir_we = 1'b1;
      dir_addr = write_set;
      way_ce = write_way;
      way_we = write_way;
      way_addr = write_set;
    end else begin
      dir_ce = macro_enable;
      dir_we = 1'b0;
      dir_addr = mnt_valid ? mnt_set : (wr_pick ? wr_head.line[9:2] : rd_head.line[9:2]);
      way_ce = {4{macro_enable}};
      way_we = 4'b0000;
      way_addr = dir_addr;
    end
  end

  assign dir_wdata = write_row;
  assign way_wdata = write_word;

  // mark the op that owns the macro read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mp2_valid <= 1'b0;
    end else begin
      mp2_valid <= macro_read;
    end
  end

  always_ff @(posedge clk) begin
    mp2_tag <= mnt_valid ? mnt_tag : (wr_pick ? wr_head.line[LINE_W-1:10] : rd_head.line[LINE_W-1:10]);
  end

  // pick the word to keep: the hit way's for a lookup or a snoop, the target way for an install, the first
  // dirty way for a flush step
  for (genvar way = 0; way < 4; way++) begin : g_read
    assign read_hit[way] = (dir_rdata[26*way +: 24] == mp2_tag) & (dir_rdata[26*way+24 +: 2] != STATE_I);
    assign read_dirty[way] = dir_rdata[26*way+24 +: 2] == STATE_UD;
  end

  assign read_first_dirty[0] = read_dirty[0];
  assign read_first_dirty[1] = read_dirty[1] & ~read_dirty[0];
  assign read_first_dirty[2] = read_dirty[2] & ~|read_dirty[1:0];
  assign read_first_dirty[3] = read_dirty[3] & ~|read_dirty[2:0];

  // the choice between the hit and a named way comes from registers, so that only one gate follows the
  // address compare
  assign word_pick = mnt_p2_valid & (mnt_p2_pick_way | mnt_p2_pick_dirty);
  assign pick_ways = mnt_p2_pick_way ? 4'b0001 << mnt_p2_way : read_first_dirty;
  assign word_ways = word_pick ? pick_ways : read_hit;

  always_comb begin
    read_word = '0;
    for (int way = 0; way < 4; way++) begin
      read_word = read_word | (word_ways[way] ? way_rdata[way] : 64'd0);
    end
  end

  // register the picked word, the directory row and the address compare
  always_ff @(posedge clk) begin
    macro_word <= read_word;
    for (int way = 0; way < 4; way++) begin
      macro_states[way] <= dir_rdata[26*way+24 +: 2];
      macro_tags[way] <= dir_rdata[26*way +: 24];
      mp3_equal[way] <= dir_rdata[26*way +: 24] == mp2_tag;
      mp3_hit[way] <= read_hit[way];
    end
    macro_pointer <= dir_rdata[105:104];
  end

  assign macro_tag_equal = mp3_equal;
  assign macro_hit = mp3_hit;

  // read lane, stage 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_p2_valid <= 1'b0;
      rd_p3_valid <= 1'b0;
    end else begin
      rd_p2_valid <= rd_go;
      rd_p3_valid <= rd_p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_p2_op <= rd_head;
    rd_p2_lw <= ~rd_macro;
    rd_p2_lw_way <= lw_rd_way;
    rd_p2_lw_held <= lw_rd_held;
    rd_p2_lw_slice <= lw_rd_word[16*rd_head.line[1:0] +: 16];
  end

  // select the pending granules of the line's pin
  for (genvar entry = 0; entry < PIN_ENTRIES; entry++) begin : g_rd_pin
    assign rd_pin_match[entry] = pin_valid[entry] & (pin_tline[entry] == rd_p2_op.line[LINE_W-1:2]);
    assign rd_pin_tags[entry] = rd_pin_match[entry] ? pin_tags[entry][16*rd_p2_op.line[1:0] +: 16] : 16'd0;
    assign rd_pin_mask[entry] = rd_pin_match[entry] ? pin_mask[entry][4*rd_p2_op.line[1:0] +: 4] : 4'd0;
  end

  always_comb begin
    rd_pend_tags = '0;
    rd_pend_mask = '0;
    for (int entry = 0; entry < PIN_ENTRIES; entry++) begin
      rd_pend_tags = rd_pend_tags | rd_pin_tags[entry];
      rd_pend_mask = rd_pend_mask | rd_pin_mask[entry];
    end
  end

  // a line evicted dirty is still read from its write-back until the link takes it
  for (genvar entry = 0; entry < FILL_ENTRIES; entry++) begin : g_rd_wb
    assign rd_wb_match[entry] = fill_wb[entry] & (fill_tline[entry] == rd_p2_op.line[LINE_W-1:2]);
    assign rd_wb_tags[entry] = rd_wb_match[entry] ? fill_data[entry][16*rd_p2_op.line[1:0] +: 16] : 16'd0;
  end

  always_comb begin
    rd_wb_slice = '0;
    for (int entry = 0; entry < FILL_ENTRIES; entry++) begin
      rd_wb_slice = rd_wb_slice | rd_wb_tags[entry];
    end
  end

  always_ff @(posedge clk) begin
    rd_p3_op <= rd_p2_op;
    rd_p3_wb_hit <= |rd_wb_match;
    rd_p3_wb_slice <= rd_wb_slice;
    rd_p3_lw <= rd_p2_lw;
    rd_p3_lw_way <= rd_p2_lw_way;
    rd_p3_lw_held <= rd_p2_lw_held;
    rd_p3_lw_slice <= rd_p2_lw_slice;
    rd_p3_pend_tags <= rd_pend_tags;
    rd_p3_pend_mask <= rd_pend_mask;
  end

  // read lane, stage 3: way select and granule check
  assign rd_hit_way = rd_p3_lw ? (rd_p3_lw_held ? one_hot(rd_p3_lw_way) : 4'd0) : macro_hit;
  assign rd_held = |rd_hit_way;
  assign rd_hit = rd_held | rd_p3_wb_hit;

  // the kept word is the hit way's, or zero on a miss, for whichever lane read the macros
  assign hit_word = macro_word;
  assign rd_hit_slice = macro_word[16*rd_p3_op.line[1:0] +: 16];
  assign wr_hit_slice = macro_word[16*wr_p3_op.line[1:0] +: 16];

  assign rd_raw = rd_held ? (rd_p3_lw ? rd_p3_lw_slice : rd_hit_slice) : rd_p3_wb_slice;
  assign rd_tags = overlay(rd_raw, rd_p3_pend_tags, rd_p3_pend_mask);

  for (genvar beat = 0; beat < 2; beat++) begin : g_rd_fail
    assign rd_fail[beat] = rd_hit & rd_p3_op.check
                         & ((rd_tags[8*beat +: 4] != rd_p3_op.devtag) | (rd_tags[8*beat+4 +: 4] != rd_p3_op.devtag));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_result_valid <= 1'b0;
    end else begin
      rd_result_valid <= rd_p3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_p3_valid) begin
      rd_result_slot <= rd_p3_op.slot;
      rd_result_hit <= rd_hit;
      rd_result_tags <= rd_hit ? rd_tags : '0;
      rd_result_fail <= rd_fail;
    end
  end

  // keep the last tag word of the read direction
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lw_rd_valid <= 1'b0;
    end else if (rd_p3_valid & ~rd_p3_lw) begin
      lw_rd_valid <= 1'b1;
    end else if (lw_kill & (lw_rd_tline[7:0] == lw_kill_set)) begin
      lw_rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_p3_valid & ~rd_p3_lw) begin
      lw_rd_tline <= rd_p3_op.line[LINE_W-1:2];
      lw_rd_held <= rd_held;
      lw_rd_way <= encode4(macro_hit);
      lw_rd_word <= hit_word;
    end
  end

  // write lane, stage 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_p2_valid <= 1'b0;
      wr_p3_valid <= 1'b0;
    end else begin
      wr_p2_valid <= wr_go;
      wr_p3_valid <= wr_p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr_p2_op <= wr_head;
    wr_p2_replay <= replay_valid;
    wr_p2_park <= replay_index;
    wr_p2_lw <= ~wr_macro;
    wr_p2_lw_way <= lw_wr_way;
    wr_p2_lw_state <= lw_wr_state;
    wr_p2_lw_slice <= lw_wr_word[16*wr_head.line[1:0] +: 16];
  end

  // match the pin and fill tables on the tag line and on the set
  for (genvar entry = 0; entry < PIN_ENTRIES; entry++) begin : g_wr_pin
    assign wr_pin_match[entry] = pin_valid[entry] & (pin_tline[entry] == wr_p2_op.line[LINE_W-1:2]);
    assign wr_pin_set[entry] = pin_valid[entry] & (pin_tline[entry][7:0] == wr_p2_op.line[9:2]);
  end

  for (genvar entry = 0; entry < FILL_ENTRIES; entry++) begin : g_wr_fill
    assign wr_fill_match[entry] = fill_busy[entry] & (fill_tline[entry] == wr_p2_op.line[LINE_W-1:2]);
    assign wr_fill_set[entry] = fill_target[entry] & (fill_tline[entry][7:0] == wr_p2_op.line[9:2]);
  end

  for (genvar entry = 0; entry < PIN_ENTRIES; entry++) begin : g_wr_pend
    assign wr_pin_tags[entry] = wr_pin_match[entry] ? pin_tags[entry][16*wr_p2_op.line[1:0] +: 16] : 16'd0;
    assign wr_pin_mask[entry] = wr_pin_match[entry] ? pin_mask[entry][4*wr_p2_op.line[1:0] +: 4] : 4'd0;
  end

  always_comb begin
    wr_pend_tags = '0;
    wr_pend_mask = '0;
    for (int entry = 0; entry < PIN_ENTRIES; entry++) begin
      wr_pend_tags = wr_pend_tags | wr_pin_tags[entry];
      wr_pend_mask = wr_pend_mask | wr_pin_mask[entry];
    end
  end

  // ways of the set held by pins and by fills in flight; held ways seen here can only be released before
  // stage 3, never taken, since a change of the set waits for this lookup
  always_comb begin
    wr_pinned_ways = '0;
    wr_target_ways = '0;
    wr_reserved_way = '0;
    for (int entry = 0; entry < PIN_ENTRIES; entry++) begin
      wr_pinned_ways = wr_pinned_ways | (wr_pin_set[entry] ? one_hot(pin_way[entry]) : 4'd0);
      wr_reserved_way = wr_reserved_way | (wr_pin_match[entry] ? pin_way[entry] : 2'd0);
    end
    for (int entry = 0; entry < FILL_ENTRIES; entry++) begin
      wr_target_ways = wr_target_ways | (wr_fill_set[entry] ? one_hot(fill_way[entry]) : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    wr_p3_op <= wr_p2_op;
    wr_p3_replay <= wr_p2_replay;
    wr_p3_park <= wr_p2_park;
    wr_p3_lw <= wr_p2_lw;
    wr_p3_lw_way <= wr_p2_lw_way;
    wr_p3_lw_state <= wr_p2_lw_state;
    wr_p3_lw_slice <= wr_p2_lw_slice;
    wr_p3_pend_tags <= wr_pend_tags;
    wr_p3_pend_mask <= wr_pend_mask;
    wr_p3_pin_match <= wr_pin_match;
    wr_p3_fill_match <= wr_fill_match;
    wr_p3_pinned_ways <= wr_pinned_ways;
    wr_p3_target_ways <= wr_target_ways;
    wr_p3_reserved_way <= wr_reserved_way;
  end

  // write lane, stage 3: hit, state and check
  assign wr_hit_way = wr_p3_lw ? one_hot(wr_p3_lw_way) : macro_hit;
  assign wr_hit = |wr_hit_way;

  always_comb begin
    wr_state = wr_p3_lw ? wr_p3_lw_state : STATE_I;
    for (int way = 0; way < 4; way++) begin
      if (!wr_p3_lw) begin
        wr_state = wr_state | (macro_hit[way] ? macro_states[way] : STATE_I);
      end
    end
  end

  assign wr_raw = wr_p3_lw ? wr_p3_lw_slice : wr_hit_slice;
  assign wr_tags = overlay(wr_raw, wr_p3_pend_tags, wr_p3_pend_mask);

  for (genvar granule = 0; granule < 4; granule++) begin : g_wr_check
    assign wr_bad[granule] = wr_p3_op.gmask[granule] & (wr_tags[4*granule +: 4] != wr_p3_op.devtag);
  end

  assign wr_pass = ~wr_p3_op.check | ~|wr_bad;
  assign wr_good = wr_hit & (~wr_p3_op.update | wr_state[1]);

  // the line's own pin and fill must still be current
  assign pin_cur = wr_p3_pin_match & pin_valid;
  assign fill_cur = wr_p3_fill_match & fill_busy;
  assign pinned_ways = wr_p3_pinned_ways;
  assign target_ways = wr_p3_target_ways;
  assign pin_reserved_way = wr_p3_reserved_way;

  assign has_pin = |pin_cur;

  // choose a victim among ways free of pins and fills, empty ways first, else from the pointer
  for (genvar way = 0; way < 4; way++) begin : g_victim
    assign free_ways[way] = ~pinned_ways[way] & ~target_ways[way];
    assign empty_ways[way] = free_ways[way] & (macro_states[way] == STATE_I);
  end

  always_comb begin
    logic [1:0] candidate;
    victim_way = '0;
    victim_found = 1'b0;
    for (int step = 3; step >= 0; step--) begin
      candidate = macro_pointer + 2'(step);
      if (free_ways[candidate]) begin
        victim_way = candidate;
        victim_found = 1'b1;
      end
    end
    for (int way = 3; way >= 0; way--) begin
      if (empty_ways[way]) begin
        victim_way = 2'(way);
      end
    end
  end

  // decide: result, wait on a fill, new fill, or wait for any release
  assign victim_conflict = wr_p3_op.update & |(wr_hit_way & target_ways);
  assign need_pin = wr_good & ~victim_conflict & wr_p3_op.update;
  assign pin_blocked = need_pin & ~has_pin & ~pin_any_free;
  assign wr_done = wr_good & ~victim_conflict & ~pin_blocked;
  assign wait_fill = ~wr_good & |fill_cur;
  assign wait_fill_index = {|(fill_cur & 8'hF0), |(fill_cur & 8'hCC), |(fill_cur & 8'hAA)};
  assign fill_way_choice = has_pin ? pin_reserved_way : (wr_hit ? encode4(wr_hit_way) : victim_way);
  assign alloc = ~wr_good & ~wait_fill & ~victim_conflict & ~wr_p3_lw & fill_any_free & (has_pin | wr_hit | victim_found);
  assign park_now = ~wr_done;
  assign park_any = park_now & ~wait_fill & ~alloc;
  assign park_fill_index = wait_fill ? wait_fill_index : fill_free_index;
  assign park_ready_now = park_any ? wake_any : (wait_fill & |(fill_cur & fill_wake));

  // take or give back pins
  assign pin_inc_valid = wr_p3_valid & wr_done & need_pin & has_pin;
  assign pin_inc_hit = pin_cur;
  assign pin_new_valid = wr_p3_valid & wr_done & need_pin & ~has_pin;
  assign pin_new_tline = wr_p3_op.line[LINE_W-1:2];
  assign pin_new_way = encode4(wr_hit_way);

  // a pin is taken before the check result is known and given back the next cycle on a fail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_undo <= 1'b0;
    end else begin
      pin_undo <= wr_p3_valid & wr_done & need_pin & ~wr_pass;
    end
  end

  assign fill_new_valid = wr_p3_valid & alloc;
  assign fill_new_tline = wr_p3_op.line[LINE_W-1:2];
  assign fill_new_way = fill_way_choice;
  assign fill_new_unique = wr_p3_op.update;

  // register the write result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_result_valid <= 1'b0;
    end else begin
      wr_result_valid <= wr_p3_valid & wr_done;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_p3_valid & wr_done) begin
      wr_result_entry <= wr_p3_op.entry;
      wr_result_pass <= wr_pass;
    end
  end

  // keep the last tag word of the write direction
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lw_wr_valid <= 1'b0;
    end else if (wr_p3_valid & ~wr_p3_lw & wr_hit) begin
      lw_wr_valid <= 1'b1;
    end else if (lw_kill & (lw_wr_tline[7:0] == lw_kill_set)) begin
      lw_wr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_p3_valid & ~wr_p3_lw & wr_hit) begin
      lw_wr_tline <= wr_p3_op.line[LINE_W-1:2];
      lw_wr_way <= encode4(macro_hit);
      lw_wr_state <= wr_state;
      lw_wr_word <= hit_word;
    end
  end

  // find a free park entry and a parked lookup to replay
  always_comb begin
    park_free_index = '0;
    park_next_index = '0;
    park_next_valid = 1'b0;
    park_free_count = '0;
    for (int entry = PARK_ENTRIES - 1; entry >= 0; entry--) begin
      if (!park_valid[entry]) begin
        park_free_index = PARK_W'(entry);
      end
      if (park_valid[entry] & park_ready[entry] & ~park_inflight[entry]) begin
        park_next_index = PARK_W'(entry);
        park_next_valid = 1'b1;
      end
    end
    for (int entry = 0; entry < PARK_ENTRIES; entry++) begin
      park_free_count = park_free_count + {{PARK_W{1'b0}}, ~park_valid[entry]};
    end
  end

  // a new lookup issues only if it and every new lookup ahead of it in the lane could park; the count
  // assumes that a lookup issues this cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_room <= 1'b0;
    end else begin
      park_room <= park_free_count >= (PARK_W + 1)'(2) + {{PARK_W{1'b0}}, wr_p3_valid & park_now & ~wr_p3_replay}
                                      + {{PARK_W{1'b0}}, wr_p2_valid & ~wr_p2_replay};
    end
  end

  // park lookups that wait, and wake them on fills and releases
  for (genvar entry = 0; entry < PARK_ENTRIES; entry++) begin : g_park
    logic park_here;
    logic release_here;
    logic take_here;

    assign park_here = wr_p3_valid & park_now & (wr_p3_replay ? (wr_p3_park == PARK_W'(entry)) : (park_free_index == PARK_W'(entry)));
    assign release_here = wr_p3_valid & wr_done & wr_p3_replay & (wr_p3_park == PARK_W'(entry));
    assign take_here = ~replay_valid & park_next_valid & (park_next_index == PARK_W'(entry));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        park_valid[entry] <= 1'b0;
        park_inflight[entry] <= 1'b0;
        park_ready[entry] <= 1'b0;
        park_wait_any[entry] <= 1'b0;
        park_fill[entry] <= '0;
      end else if (park_here) begin
        park_valid[entry] <= 1'b1;
        park_inflight[entry] <= 1'b0;
        park_ready[entry] <= park_ready_now;
        park_wait_any[entry] <= park_any;
        park_fill[entry] <= park_fill_index;
      end else if (release_here) begin
        park_valid[entry] <= 1'b0;
        park_inflight[entry] <= 1'b0;
      end else begin
        if (take_here) begin
          park_inflight[entry] <= 1'b1;
          park_ready[entry] <= 1'b0;
        end else if (park_wait_any[entry] ? wake_any : fill_wake[park_fill[entry]]) begin
          park_ready[entry] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (park_here & ~wr_p3_replay) begin
        park_op[entry] <= wr_p3_op;
      end
    end
  end

  // stage the next replay
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
    end else if (~replay_valid & park_next_valid) begin
      replay_valid <= 1'b1;
    end else if (wr_go) begin
      replay_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (~replay_valid & park_next_valid) begin
      replay_op <= park_op[park_next_index];
      replay_index <= park_next_index;
    end
  end

  assign busy = (rd_count != '0) | (wr_count != '0) | replay_valid | (|park_valid)
              | rd_p2_valid | rd_p3_valid | wr_p2_valid | wr_p3_valid | mp2_valid;

endmodule
