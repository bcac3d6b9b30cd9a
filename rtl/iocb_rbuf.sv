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
  output logic [31:0]           lookup_wait,

  // tag-line write-backs, snoops and their data at the partition
  input  logic                  treq_valid,
  input  logic                  treq_ready,
  input  logic [OPCODE_W-1:0]   treq_opcode,
  input  logic [TXNID_W-1:0]    treq_txnid,
  input  logic [ADDR_W-9:0]     treq_tline,
  input  logic                  tsnp_valid,
  input  logic                  tsnp_ready,
  input  logic [ADDR_W-9:0]     tsnp_tline,
  input  logic                  tsnp_resp_valid,
  input  logic                  tsnp_resp_ready,
  input  logic                  tdat_valid,
  input  logic                  tdat_ready,
  input  logic [OPCODE_W-1:0]   tdat_opcode,
  input  logic [TXNID_W-1:0]    tdat_txnid,
  input  logic [63:0]           tdat_data,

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

  // Slots 0 to 31 are read positions taken in request order, so a read's slot is its place
  // in the return order. Fetches take slots 32 to 63 first and use free read positions
  // only when those run out. Reads skip a position that a fetch holds.
  localparam int POSITIONS = 32;
  localparam int POSITION_W = 5;

  // Lookup results return in lookup order, which is the return order, so they wait in a
  // short queue for the head line instead of at each position. A tagged line's lookup goes
  // only while the queue has room for its result.
  localparam int RESULTS = 8;
  localparam int RESULT_W = 3;

  // The partition issues a tag-line snoop only after the answer of the one before has left for
  // the link, so answers arrive one at a time, in the order the snoops were taken. It holds at
  // most two, so four entries never fill.
  localparam int SNOOPS = 4;
  localparam int SNOOP_W = 2;

  // read line at its position
  typedef struct packed {
    logic              error;
    logic [1:0]        beats;
    logic              last;
    logic [ID_W-1:0]   id;
    logic              tagging;
    logic              check;
    logic [TAG_W-1:0]  devtag;
  } read_line_t;

  // request to the link
  typedef struct packed {
    logic [OPCODE_W-1:0] opcode;
    logic [SLOT_W-1:0]   slot;
    logic [LINE_W-1:0]   line;
  } request_t;

  // tag lookup
  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [LINE_W-1:0] line;
    logic [TAG_W-1:0]  devtag;
    logic              check;
  } lookup_t;

  // lookup result
  typedef struct packed {
    logic [SLOT_W-1:0]     slot;
    logic                  hit;
    logic [1:0]            fail;
    logic [LINE_TAG_W-1:0] tags;
  } result_t;

  // AXI read beat
  typedef struct packed {
    logic [DATA_W-1:0]     data;
    logic [ID_W-1:0]       id;
    logic [1:0]            resp;
    logic                  last;
    logic [BEAT_TAG_W-1:0] user;
  } read_beat_t;

  // free slots of both halves
  logic [POSITIONS-1:0]  low_free;
  logic [POSITIONS-1:0]  high_free;
  logic [POSITIONS-1:0]  low_take;
  logic [POSITIONS-1:0]  high_take;
  logic [POSITIONS-1:0]  low_release;
  logic [POSITIONS-1:0]  high_release;
  logic [POSITION_W:0]   low_first;
  logic [POSITION_W:0]   low_after_tail;
  logic [POSITION_W:0]   low_after_spare;
  logic [POSITION_W:0]   high_first;
  logic [POSITION_W:0]   high_after_spare;
  logic                  low_spare_valid;
  logic [POSITION_W-1:0] low_spare;
  logic                  high_spare_valid;
  logic [POSITION_W-1:0] high_spare;
  logic                  fetch_slot_valid;
  logic                  fetch_low;

  // read positions in return order
  logic [POSITION_W-1:0] tail;
  logic [POSITION_W-1:0] head;
  logic [POSITION_W:0]   used;
  logic [POSITION_W:0]   waiting;
  logic                  tail_free;
  logic                  window_space;
  logic                  skip_new;
  logic                  skip_pop;

  // slot allocation
  logic                  rq_space;
  logic                  read_room;
  logic                  read_wants_slot;
  logic                  fetch_room;
  logic                  fetch_wants;
  logic                  read_go;
  logic                  fetch_go;
  logic                  fetch_new;
  logic                  fetch_again_go;
  logic                  prio_fetch;

  // request queue
  request_t              rq_entry [2];
  request_t              rq_in;
  logic [1:0]            rq_count;
  logic                  rq_wr_ptr;
  logic                  rq_rd_ptr;
  logic                  rq_push;
  logic                  rq_pop;

  // tag lookups in return order
  lookup_t               lookup_out;
  logic                  lookup_out_valid;
  logic [POSITION_W-1:0] look;
  logic [POSITION_W:0]   look_count;
  logic                  look_due;
  logic                  look_tagged;
  logic                  look_step;
  logic                  lookup_push;
  logic                  lookup_open;
  logic [SLOT_W:0]       lookups_open;
  logic [RESULT_W:0]     results_due;
  logic                  result_room;
  logic                  result_pop;

  // lookup results in return order
  result_t               result_entry [RESULTS];
  result_t               result_head;
  result_t               result_in;
  logic [RESULT_W-1:0]   result_wr_ptr;
  logic [RESULT_W-1:0]   result_rd_ptr;
  logic [RESULT_W:0]     result_count;

  // per-position state, where a fetch keeps its tracker entry in the tag bits
  read_line_t            line_at [POSITIONS];
  logic [LINE_W-1:0]     line_addr [POSITIONS];
  logic                  line_skip [POSITIONS];
  logic [1:0]            low_arrived [POSITIONS];
  logic                  low_fetch [POSITIONS];
  logic [LINE_TAG_W-1:0] line_tags [POSITIONS];

  // tag words kept by open reads
  logic [POSITIONS-1:0]  line_open;
  logic [POSITIONS-1:0]  line_resolved;
  logic [SNOOPS-1:0]     line_waits [POSITIONS];
  logic [POSITIONS-1:0]  line_kept;
  logic [POSITIONS-1:0]  keep_word;
  logic [POSITIONS-1:0]  result_at;
  logic                  leave_valid;
  logic [SNOOPS-1:0]     new_waits;
  logic                  new_keeps;
  logic [SNOOPS-1:0]     snoop_held;
  logic [ADDR_W-9:0]     snoop_tline [SNOOPS];
  logic [SNOOP_W-1:0]    snoop_wr_ptr;
  logic [SNOOP_W-1:0]    snoop_rd_ptr;
  logic                  snoop_take;
  logic                  snoop_answer;
  logic                  snoop_dirty;
  logic [POSITIONS-1:0]  lookup_wait_q;

  // partition transfers seen at the link, a cycle late
  logic                  wbt_request_q;
  logic [2:0]            wbt_request_index_q;
  logic [ADDR_W-9:0]     wbt_request_tline_q;
  logic                  resp_taken_q;
  logic                  tdat_seen_q;
  logic                  tdat_taken_q;
  logic [OPCODE_W-1:0]   tdat_opcode_q;
  logic [2:0]            tdat_index_q;
  logic [63:0]           tdat_word_q;
  logic [ADDR_W-9:0]     leave_tline_q;

  // tag-line write-backs whose data has not left
  logic [7:0]            wbt_open;
  logic [7:0]            wbt_stale;
  logic [ADDR_W-9:0]     wbt_tline [8];
  logic                  wbt_data;
  logic                  wbt_apply;

  // per-slot state of the fetch half
  logic [1:0]            high_arrived [POSITIONS];
  logic [ENTRY_W-1:0]    high_entry [POSITIONS];

  // head line
  read_line_t            head_line;
  logic                  head_valid;
  logic                  head_ready;
  logic                  head_pop;

  // link data in each half
  logic                  rxd_low;
  logic [POSITION_W-1:0] rxd_position;
  logic                  rxd_fetch;
  logic                  rxd_both;
  logic [ENTRY_W-1:0]    rxd_entry;
  logic [POSITION_W-1:0] again_position;

  // line being read out
  read_line_t            cur;
  logic [POSITION_W-1:0] cur_position;
  logic                  cur_valid;
  logic                  cur_hit;
  logic [1:0]            cur_fail;
  logic [LINE_TAG_W-1:0] cur_tags;
  logic                  cur_failed;
  logic                  cur_beat;
  logic [BEAT_TAG_W-1:0] cur_beat_tags;
  logic                  cur_mismatch;
  logic                  cur_beat_fail;
  logic                  credit_ok;
  logic                  issue;
  logic                  cur_finish;
  logic                  check_fail_q;

  // link beat held back by a fetched-line read
  logic                  hold_valid;
  logic                  hold_beat;
  logic [SLOT_W-1:0]     hold_slot;
  logic [DATA_W-1:0]     hold_data;
  logic                  hold_load;
  logic                  new_write;

  // macro ports
  logic                  write0;
  logic                  write1;
  logic                  aux_go;
  logic                  aux0;
  logic                  aux1;
  logic                  read0;
  logic                  read1;
  logic                  macro_free;
  logic [SLOT_W-1:0]     data0_addr;
  logic [SLOT_W-1:0]     data1_addr;
  logic [DATA_W-1:0]     data0_wdata;
  logic [DATA_W-1:0]     data1_wdata;
  logic [DATA_W-1:0]     data0_rdata;
  logic [DATA_W-1:0]     data1_rdata;
  logic                  aux0_q;
  logic                  aux1_q;
  logic [DATA_W-1:0]     aux_data_q;

  // beat in the macro read cycle
  logic                  flight_valid;
  logic                  flight_read0;
  logic                  flight_read1;
  logic                  flight_zero;
  logic [ID_W-1:0]       flight_id;
  logic [1:0]            flight_resp;
  logic                  flight_last;
  logic [BEAT_TAG_W-1:0] flight_user;
  read_beat_t            arrival;

  // AXI read output and its two-entry skid queue
  read_beat_t            out_beat;
  logic                  out_valid;
  logic                  out_take;
  logic                  out_free;
  read_beat_t            skid_entry [2];
  logic [1:0]            skid_count;
  logic                  skid_wr_ptr;
  logic                  skid_rd_ptr;
  logic                  skid_push;
  logic                  skid_pop;
  logic [1:0]            out_count;

  // fetch completion
  logic                  fetch_done_q;
  logic [ENTRY_W-1:0]    fetch_done_entry_q;

  function automatic logic [2:0] first_of_eight(input logic [7:0] bits);
    first_of_eight = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        first_of_eight = 3'(i);
      end
    end
  endfunction

  // lowest set bit of 32 as {found, index}
  function automatic logic [POSITION_W:0] first_free(input logic [POSITIONS-1:0] mask);
    logic [3:0] group_any;
    logic [2:0] group_first [4];
    logic [1:0] group;
    for (int g = 0; g < 4; g++) begin
      group_any[g] = |mask[8*g +: 8];
      group_first[g] = first_of_eight(mask[8*g +: 8]);
    end
    group = 2'd0;
    for (int g = 3; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 2'(g);
      end
    end
    first_free = {|group_any, group, group_first[group]};
  endfunction

  // offer a spare slot of each half for fetches, the next one while it is taken
  assign low_first = first_free(low_free);
  assign low_after_tail = first_free(low_free & ~(POSITIONS'(1) << tail));
  assign low_after_spare = first_free(low_free & ~(POSITIONS'(1) << low_spare));
  assign high_first = first_free(high_free);
  assign high_after_spare = first_free(high_free & ~(POSITIONS'(1) << high_spare));

  assign fetch_low = ~high_spare_valid;
  assign fetch_slot_valid = high_spare_valid | low_spare_valid;
  assign fetch_slot = fetch_low ? {1'b0, low_spare} : {1'b1, high_spare};

  assign low_take = (read_go ? (POSITIONS'(1) << tail) : '0) | (fetch_new && fetch_low ? (POSITIONS'(1) << low_spare) : '0);
  assign high_take = fetch_new && !fetch_low ? (POSITIONS'(1) << high_spare) : '0;
  assign low_release = (cur_finish ? (POSITIONS'(1) << cur_position) : '0)
                       | (aux_free_valid && !aux_free_slot[SLOT_W-1] ? (POSITIONS'(1) << aux_free_slot[POSITION_W-1:0]) : '0);
  assign high_release = aux_free_valid && aux_free_slot[SLOT_W-1] ? (POSITIONS'(1) << aux_free_slot[POSITION_W-1:0]) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_free <= '1;
      high_free <= '1;
      low_spare_valid <= 1'b0;
      high_spare_valid <= 1'b0;
    end else begin
      low_free <= (low_free & ~low_take) | low_release;
      high_free <= (high_free & ~high_take) | high_release;
      if (read_go) begin
        low_spare_valid <= low_after_tail[POSITION_W];
      end else if (fetch_new && fetch_low) begin
        low_spare_valid <= low_after_spare[POSITION_W];
      end else begin
        low_spare_valid <= low_first[POSITION_W];
      end
      if (fetch_new && !fetch_low) begin
        high_spare_valid <= high_after_spare[POSITION_W];
      end else begin
        high_spare_valid <= high_first[POSITION_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      low_spare <= low_after_tail[POSITION_W-1:0];
    end else if (fetch_new && fetch_low) begin
      low_spare <= low_after_spare[POSITION_W-1:0];
    end else begin
      low_spare <= low_first[POSITION_W-1:0];
    end
    if (fetch_new && !fetch_low) begin
      high_spare <= high_after_spare[POSITION_W-1:0];
    end else begin
      high_spare <= high_first[POSITION_W-1:0];
    end
  end

  // take read positions in order, skipping one that a fetch holds
  assign tail_free = low_free[tail];
  assign window_space = (used != (POSITION_W+1)'(POSITIONS)) & (look_count != (POSITION_W+1)'(POSITIONS));
  assign skip_new = rd_req_valid & window_space & ~tail_free;

  // share slots and requests between reads and fetches, alternating when both wait
  assign rq_space = rq_count != 2'd2;
  assign read_room = window_space & tail_free & (rd_req_error | rq_space);
  assign read_wants_slot = rd_req_valid & read_room;
  assign fetch_room = rq_space & (fetch_again | fetch_slot_valid);
  assign fetch_wants = fetch_valid & fetch_room;

  assign rd_req_ready = read_room & ~(fetch_wants & prio_fetch);
  assign fetch_ready = fetch_room & ~(read_wants_slot & ~prio_fetch);

  assign read_go = rd_req_valid & rd_req_ready;
  assign fetch_go = fetch_valid & fetch_ready;
  assign fetch_new = fetch_go & ~fetch_again;
  assign fetch_again_go = fetch_go & fetch_again;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prio_fetch <= 1'b0;
    end else if (read_go) begin
      prio_fetch <= 1'b1;
    end else if (fetch_go) begin
      prio_fetch <= 1'b0;
    end
  end

  // queue ReadOnce and ReadUnique for the link
  assign rq_push = (read_go & ~rd_req_error) | fetch_go;
  assign rq_pop = (rq_count != 2'd0) & rq_ready;
  assign rq_in.opcode = fetch_go ? REQ_READ_UNIQUE : REQ_READ_ONCE;
  assign rq_in.slot = ~fetch_go ? {1'b0, tail} : (fetch_again ? fetch_again_slot : fetch_slot);
  assign rq_in.line = fetch_go ? fetch_line : rd_req_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_count <= 2'd0;
      rq_wr_ptr <= 1'b0;
      rq_rd_ptr <= 1'b0;
    end else begin
      rq_count <= rq_count + {1'b0, rq_push} - {1'b0, rq_pop};
      rq_wr_ptr <= rq_wr_ptr ^ rq_push;
      rq_rd_ptr <= rq_rd_ptr ^ rq_pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (rq_push && rq_wr_ptr == 1'(e)) begin
        rq_entry[e] <= rq_in;
      end
    end
  end

  assign rq_valid = rq_count != 2'd0;
  assign rq_opcode = rq_entry[rq_rd_ptr].opcode;
  assign rq_txnid = {{(TXNID_W-SLOT_W){1'b0}}, rq_entry[rq_rd_ptr].slot};
  assign rq_line = rq_entry[rq_rd_ptr].line;

  // Send a tagged line's lookup only once its first data beat is in, in return order. The home orders the
  // read's data after every write request of the line ahead of it, whose tags commit only when its data
  // leaves, so a lookup made when the data arrives sees the tags that belong to that data.
  assign look_tagged = line_at[look].tagging & ~line_skip[look];
  assign look_due = (look_count != '0) & (~look_tagged | (low_arrived[look][0] & result_room));
  assign look_step = look_due & (~lookup_out_valid | lookup_ready);
  assign lookup_push = look_step & look_tagged;
  assign lookup_open = read_go & ~rd_req_error & rd_req_tagged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look <= '0;
      look_count <= '0;
      lookup_out_valid <= 1'b0;
      lookups_open <= '0;
    end else begin
      look <= look + POSITION_W'(look_step);
      look_count <= look_count + (POSITION_W+1)'(read_go | skip_new) - (POSITION_W+1)'(look_step);
      if (~lookup_out_valid | lookup_ready) begin
        lookup_out_valid <= lookup_push;
      end
      lookups_open <= lookups_open + (SLOT_W+1)'(lookup_open) - (SLOT_W+1)'(result_valid);
    end
  end

  // count results owed to the queue, from the lookup until the head line takes its result
  assign result_pop = head_pop & head_line.tagging;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      results_due <= '0;
      result_room <= 1'b1;
    end else begin
      results_due <= results_due + (RESULT_W+1)'(lookup_push) - (RESULT_W+1)'(result_pop);
      result_room <= (results_due + (RESULT_W+1)'(lookup_push) - (RESULT_W+1)'(result_pop))
                     < (RESULT_W+1)'(RESULTS);
    end
  end

  // queue the results, a miss without its cached tags
  assign result_in.slot = result_slot;
  assign result_in.hit = result_hit;
  assign result_in.fail = result_hit ? result_fail : 2'b00;
  assign result_in.tags = result_tags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_wr_ptr <= '0;
      result_rd_ptr <= '0;
      result_count <= '0;
    end else begin
      result_wr_ptr <= result_wr_ptr + RESULT_W'(result_valid);
      result_rd_ptr <= result_rd_ptr + RESULT_W'(result_pop);
      result_count <= result_count + (RESULT_W+1)'(result_valid) - (RESULT_W+1)'(result_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      result_entry[result_wr_ptr] <= result_in;
    end
  end

  assign result_head = result_entry[result_rd_ptr];

  // Judge the assertions only after a reset, because every flop and the reset synchronizer
  // start unknown. The flag has no load in synthesis, which ignores assertions.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // each result belongs to the head line that takes it
  always_comb begin
    if (rst_n && reset_seen) begin
      assert (!result_pop || (result_count != '0 && result_head.slot == {1'b0, head}));
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_push) begin
      lookup_out.slot <= {1'b0, look};
      lookup_out.line <= line_addr[look];
      lookup_out.devtag <= line_at[look].devtag;
      lookup_out.check <= line_at[look].check;
    end
  end

  assign lookup_valid = lookup_out_valid;
  assign lookup_slot = lookup_out.slot;
  assign lookup_line = lookup_out.line;
  assign lookup_devtag = lookup_out.devtag;
  assign lookup_check = lookup_out.check;
  assign tag_busy = (lookups_open != '0) | (|snoop_held);

  // Flag each tagged read from its position until its lookup result is back. The partition
  // can park a lookup that it has taken, so the flag does not end when the lookup is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_wait_q <= '0;
    end else begin
      for (int p = 0; p < POSITIONS; p++) begin
        if (lookup_open && tail == POSITION_W'(p)) begin
          lookup_wait_q[p] <= 1'b1;
        end else if (result_at[p]) begin
          lookup_wait_q[p] <= 1'b0;
        end
      end
    end
  end

  assign lookup_wait = lookup_wait_q;

  // Register the partition's answers and tag data as the link takes them, so that the link's
  // ready signals drive no more than these flops. Every use below is a cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wbt_request_q <= 1'b0;
      resp_taken_q <= 1'b0;
      tdat_seen_q <= 1'b0;
      tdat_taken_q <= 1'b0;
    end else begin
      wbt_request_q <= treq_valid & treq_ready & (treq_opcode == REQ_WRITE_BACK_TAG);
      resp_taken_q <= tsnp_resp_valid & tsnp_resp_ready;
      tdat_seen_q <= tdat_valid;
      tdat_taken_q <= tdat_valid & tdat_ready;
    end
  end

  // name the block of each tag word, the snoop at the head for snoop data
  always_ff @(posedge clk) begin
    wbt_request_index_q <= treq_txnid[2:0];
    wbt_request_tline_q <= treq_tline;
    tdat_opcode_q <= tdat_opcode;
    tdat_index_q <= tdat_txnid[2:0];
    tdat_word_q <= tdat_data;
    leave_tline_q <= (tdat_opcode == DAT_SNP_RESP_DATA) ? snoop_tline[snoop_rd_ptr] : wbt_tline[tdat_txnid[2:0]];
  end

  // Queue the tag-line snoops that the partition has taken until it answers them, which it
  // does in the order taken.
  assign snoop_take = tsnp_valid & tsnp_ready;
  assign snoop_dirty = tdat_taken_q & (tdat_opcode_q == DAT_SNP_RESP_DATA) & snoop_held[snoop_rd_ptr];
  assign snoop_answer = (resp_taken_q | (tdat_taken_q & (tdat_opcode_q == DAT_SNP_RESP_DATA))) & snoop_held[snoop_rd_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_held <= '0;
      snoop_wr_ptr <= '0;
      snoop_rd_ptr <= '0;
    end else begin
      snoop_wr_ptr <= snoop_wr_ptr + SNOOP_W'(snoop_take);
      snoop_rd_ptr <= snoop_rd_ptr + SNOOP_W'(snoop_answer);
      for (int e = 0; e < SNOOPS; e++) begin
        if (snoop_take && snoop_wr_ptr == SNOOP_W'(e)) begin
          snoop_held[e] <= 1'b1;
        end else if (snoop_answer && snoop_rd_ptr == SNOOP_W'(e)) begin
          snoop_held[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < SNOOPS; e++) begin
      if (snoop_take && snoop_wr_ptr == SNOOP_W'(e)) begin
        snoop_tline[e] <= tsnp_tline;
      end
    end
  end

  // keep the snoop queue in step with the answers
  always_comb begin
    if (rst_n && reset_seen) begin
      assert (!snoop_take || !snoop_held[snoop_wr_ptr]);
      assert (!(resp_taken_q && tdat_taken_q && tdat_opcode_q == DAT_SNP_RESP_DATA));
      assert (!(resp_taken_q || (tdat_taken_q && tdat_opcode_q == DAT_SNP_RESP_DATA)) || snoop_held[snoop_rd_ptr]);
    end
  end

  // Keep the word of a tag-line write-back until its data leaves. A word that a snoop took
  // first is stale and is not given to reads, and its write-back closes with WriteDataCancel.
  assign wbt_data = tdat_seen_q & ((tdat_opcode_q == DAT_COPY_BACK) | (tdat_opcode_q == DAT_WRITE_CANCEL));
  assign wbt_apply = wbt_data & (tdat_opcode_q == DAT_COPY_BACK) & wbt_open[tdat_index_q] & ~wbt_stale[tdat_index_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wbt_open <= '0;
      wbt_stale <= '0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        if (wbt_request_q && wbt_request_index_q == 3'(e)) begin
          wbt_open[e] <= 1'b1;
          wbt_stale[e] <= 1'b0;
        end else begin
          if (wbt_data && tdat_taken_q && tdat_index_q == 3'(e)) begin
            wbt_open[e] <= 1'b0;
          end
          if (snoop_dirty && wbt_open[e] && wbt_tline[e] == leave_tline_q) begin
            wbt_stale[e] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (wbt_request_q && wbt_request_index_q == 3'(e)) begin
        wbt_tline[e] <= wbt_request_tline_q;
      end
    end
  end

  // The home can serve a read before the bridge's dirty tag word for its block leaves in
  // snoop data or write-back data, and the read's lookup then misses and would return the
  // home's older tags. A tagged read whose result is still due therefore keeps a word that
  // leaves for its block. It also waits for the answer of every snoop that the partition
  // takes in that time, because the partition drops the line before the word leaves.
  assign leave_valid = snoop_dirty | wbt_apply;

  for (genvar p = 0; p < POSITIONS; p++) begin : g_keep
    assign result_at[p] = result_valid & (result_slot == {1'b0, POSITION_W'(p)});
    assign keep_word[p] = leave_valid & line_open[p] & (line_addr[p][LINE_W-1:2] == leave_tline_q)
                          & (snoop_dirty ? line_waits[p][snoop_rd_ptr] : ~line_resolved[p]);
  end

  // a new read waits for the snoops held, and keeps a word that leaves in its first cycle
  assign new_waits = (snoop_held & ~(snoop_answer ? (SNOOPS'(1) << snoop_rd_ptr) : '0))
                     | (snoop_take ? (SNOOPS'(1) << snoop_wr_ptr) : '0);
  assign new_keeps = leave_valid & (leave_tline_q == rd_req_line[LINE_W-1:2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_open <= '0;
      line_resolved <= '0;
      line_kept <= '0;
      for (int p = 0; p < POSITIONS; p++) begin
        line_waits[p] <= '0;
      end
    end else begin
      for (int p = 0; p < POSITIONS; p++) begin
        if (read_go && tail == POSITION_W'(p)) begin
          line_open[p] <= rd_req_tagged & ~rd_req_error;
          line_resolved[p] <= 1'b0;
          line_waits[p] <= (rd_req_tagged & ~rd_req_error) ? new_waits : '0;
          line_kept[p] <= rd_req_tagged & ~rd_req_error & new_keeps;
        end else begin
          if (head_pop && head == POSITION_W'(p)) begin
            line_open[p] <= 1'b0;
          end
          if (result_at[p]) begin
            line_resolved[p] <= 1'b1;
          end
          for (int e = 0; e < SNOOPS; e++) begin
            if (snoop_take && snoop_wr_ptr == SNOOP_W'(e)) begin
              line_waits[p][e] <= line_open[p] & ~line_resolved[p] & ~result_at[p];
            end else if (snoop_answer && snoop_rd_ptr == SNOOP_W'(e)) begin
              line_waits[p][e] <= 1'b0;
            end
          end
          if (keep_word[p]) begin
            line_kept[p] <= 1'b1;
          end
        end
      end
    end
  end

  // advance the return order, keeping a position until its line has been read out
  assign head_line = line_at[head];
  assign head_valid = waiting != '0;
  assign skip_pop = head_valid & line_skip[head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      used <= '0;
      waiting <= '0;
    end else begin
      tail <= tail + POSITION_W'(read_go | skip_new);
      head <= head + POSITION_W'(head_pop | skip_pop);
      used <= used + (POSITION_W+1)'(read_go | skip_new) - (POSITION_W+1)'(cur_finish) - (POSITION_W+1)'(skip_pop);
      waiting <= waiting + (POSITION_W+1)'(read_go | skip_new) - (POSITION_W+1)'(head_pop | skip_pop);
    end
  end

  // Reset the flags of every position. The head's flags are read only while a line waits, but
  // the synthesized logic does not keep that order, and from power-up an unknown flag reached
  // axi_rvalid in four-state simulation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < POSITIONS; p++) begin
        line_skip[p] <= 1'b0;
        line_at[p].error <= 1'b0;
        line_at[p].beats <= '0;
        line_at[p].last <= 1'b0;
        line_at[p].tagging <= 1'b0;
        line_at[p].check <= 1'b0;
      end
    end else begin
      for (int p = 0; p < POSITIONS; p++) begin
        if ((read_go || skip_new) && tail == POSITION_W'(p)) begin
          line_skip[p] <= skip_new;
          line_at[p].error <= rd_req_error;
          line_at[p].beats <= rd_req_beats;
          line_at[p].last <= rd_req_last;
          line_at[p].tagging <= rd_req_tagged & ~rd_req_error;
          line_at[p].check <= rd_req_check;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < POSITIONS; p++) begin
      if ((read_go || skip_new) && tail == POSITION_W'(p)) begin
        line_at[p].id <= rd_req_id;
        line_at[p].devtag <= rd_req_devtag;
        line_addr[p] <= rd_req_line;
      end
    end
  end

  // track data beats and lookup results
  assign rxd_low = ~rxd_slot[SLOT_W-1];
  assign rxd_position = rxd_slot[POSITION_W-1:0];
  assign again_position = fetch_again_slot[POSITION_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < POSITIONS; p++) begin
        low_arrived[p] <= 2'b00;
        low_fetch[p] <= 1'b0;
        high_arrived[p] <= 2'b00;
      end
    end else begin
      for (int p = 0; p < POSITIONS; p++) begin
        if (low_take[p]) begin
          low_arrived[p] <= 2'b00;
          low_fetch[p] <= ~read_go;
        end else if (fetch_again_go && !fetch_again_slot[SLOT_W-1] && again_position == POSITION_W'(p)) begin
          low_arrived[p] <= 2'b00;
        end else if (rxd_valid && rxd_low && rxd_position == POSITION_W'(p)) begin
          low_arrived[p][rxd_beat] <= 1'b1;
        end
        if (high_take[p] || (fetch_again_go && fetch_again_slot[SLOT_W-1] && again_position == POSITION_W'(p))) begin
          high_arrived[p] <= 2'b00;
        end else if (rxd_valid && !rxd_low && rxd_position == POSITION_W'(p)) begin
          high_arrived[p][rxd_beat] <= 1'b1;
        end
      end
    end
  end

  // keep the tags of the data beats, or a fetch's tracker entry
  always_ff @(posedge clk) begin
    for (int p = 0; p < POSITIONS; p++) begin
      if ((low_take[p] && !read_go) || (fetch_again_go && !fetch_again_slot[SLOT_W-1] && again_position == POSITION_W'(p))) begin
        line_tags[p][ENTRY_W-1:0] <= fetch_entry;
      end else if (read_go && tail == POSITION_W'(p) && new_keeps) begin
        line_tags[p] <= tdat_word_q[16*rd_req_line[1:0] +: 16];
      end else if (keep_word[p]) begin
        line_tags[p] <= tdat_word_q[16*line_addr[p][1:0] +: 16];
      end else begin
        if (rxd_valid && rxd_low && rxd_position == POSITION_W'(p) && !low_fetch[p] && !line_kept[p]) begin
          if (rxd_beat) begin
            line_tags[p][2*BEAT_TAG_W-1:BEAT_TAG_W] <= rxd_tag;
          end else begin
            line_tags[p][BEAT_TAG_W-1:0] <= rxd_tag;
          end
        end
      end
      if (high_take[p] || (fetch_again_go && fetch_again_slot[SLOT_W-1] && again_position == POSITION_W'(p))) begin
        high_entry[p] <= fetch_entry;
      end
    end
  end

  // report a fetched line once both beats are in
  assign rxd_fetch = rxd_low ? low_fetch[rxd_position] : 1'b1;
  assign rxd_both = rxd_low ? low_arrived[rxd_position][~rxd_beat] : high_arrived[rxd_position][~rxd_beat];
  assign rxd_entry = rxd_low ? line_tags[rxd_position][ENTRY_W-1:0] : high_entry[rxd_position];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_done_q <= 1'b0;
    end else begin
      fetch_done_q <= rxd_valid & rxd_fetch & rxd_both;
    end
  end

  // load the entry only with a report, so that it never takes an unloaded slot's entry
  always_ff @(posedge clk) begin
    if (rxd_valid & rxd_fetch & rxd_both) begin
      fetch_done_entry_q <= rxd_entry;
    end
  end

  assign fetch_done_valid = fetch_done_q;
  assign fetch_done_entry = fetch_done_entry_q;

  // start the head line once its data and tags are in
  assign head_ready = head_line.error
                      | ((low_arrived[head] == 2'b11) & (~head_line.tagging | ((result_count != '0) & ~|line_waits[head])));
  assign head_pop = head_valid & ~line_skip[head] & head_ready & (~cur_valid | cur_finish);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
    end else if (head_pop) begin
      cur_valid <= 1'b1;
    end else if (cur_finish) begin
      cur_valid <= 1'b0;
    end
  end

  // the current line is reset for the same reason as the positions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur <= '0;
      cur_hit <= 1'b0;
      cur_fail <= '0;
      cur_tags <= '0;
      cur_failed <= 1'b0;
    end else if (head_pop) begin
      cur <= head_line;
      cur_hit <= head_line.tagging & result_head.hit;
      cur_fail <= result_head.fail;
      cur_tags <= (head_line.tagging & result_head.hit) ? result_head.tags : line_tags[head];
      cur_failed <= 1'b0;
    end else if (issue) begin
      cur.beats[cur_beat] <= 1'b0;
      cur_failed <= cur_failed | cur_beat_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      cur_position <= head;
    end
  end

  // check each beat: the cached tags on a hit, the returned tags on a miss
  assign cur_beat = ~cur.beats[0];
  assign cur_beat_tags = cur_tags[BEAT_TAG_W*cur_beat +: BEAT_TAG_W];
  assign cur_mismatch = (cur_beat_tags[3:0] != cur.devtag) | (cur_beat_tags[7:4] != cur.devtag);
  assign cur_beat_fail = cur.tagging & cur.check & (cur_hit ? cur_fail[cur_beat] : cur_mismatch);

  // Issue a beat only while the output and skid queue can take every beat in flight,
  // because axi_rready is not known when the macro is read.
  assign out_count = {1'b0, out_valid} + skid_count;
  assign credit_ok = (out_count + {1'b0, flight_valid}) <= 2'd2;
  assign issue = cur_valid & credit_ok & (cur.error | macro_free);
  assign cur_finish = issue & (cur_beat | ~cur.beats[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_fail_q <= 1'b0;
    end else begin
      check_fail_q <= cur_finish & (cur_failed | cur_beat_fail);
    end
  end

  assign check_fail = check_fail_q;

  // Give fetched-line reads the macro first and hold back a link beat that meets one, so
  // that a merge, which also needs the write buffer in the same cycle, never waits for the
  // two write streams to fall into step. The held beat is written in the next cycle, when
  // a fetched-line read of its macro waits. AXI reads take what is left, so no read ever
  // meets a held beat.
  assign aux_rd_ready = ~(hold_valid & (hold_beat == aux_rd_beat));
  assign aux_go = aux_rd_valid & aux_rd_ready;
  assign aux0 = aux_go & ~aux_rd_beat;
  assign aux1 = aux_go & aux_rd_beat;

  // write the held beat, and the new one if its macro is free
  assign new_write = rxd_valid & ~(hold_valid & (hold_beat == rxd_beat)) & ~(aux_go & (aux_rd_beat == rxd_beat));
  assign hold_load = rxd_valid & ~new_write;

  assign write0 = (hold_valid & ~hold_beat) | (new_write & ~rxd_beat);
  assign write1 = (hold_valid & hold_beat) | (new_write & rxd_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_load;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_beat <= rxd_beat;
      hold_slot <= rxd_slot;
      hold_data <= rxd_data;
    end
  end

  assign macro_free = cur_beat ? ~(write1 | aux1) : ~(write0 | aux0);
  assign read0 = issue & ~cur.error & ~cur_beat;
  assign read1 = issue & ~cur.error & cur_beat;

  assign data0_addr = write0 ? ((hold_valid & ~hold_beat) ? hold_slot : rxd_slot)
                             : (aux0 ? aux_rd_slot : {1'b0, cur_position});
  assign data1_addr = write1 ? ((hold_valid & hold_beat) ? hold_slot : rxd_slot)
                             : (aux1 ? aux_rd_slot : {1'b0, cur_position});
  assign data0_wdata = (hold_valid & ~hold_beat) ? hold_data : rxd_data;
  assign data1_wdata = (hold_valid & hold_beat) ? hold_data : rxd_data;

  iocb_sram_64x256 u_data0 (
    .clk         (clk),
    .ce          (write0 | aux0 | read0),
    .we          (write0),
    .addr        (data0_addr),
    .wdata       (data0_wdata),
    .rdata       (data0_rdata),
    .bist_enable (bist_active & bist_select[0]),
    .bist_addr   (bist_addr),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_pattern(bist_pattern),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  iocb_sram_64x256 u_data1 (
    .clk         (clk),
    .ce          (write1 | aux1 | read1),
    .we          (write1),
    .addr        (data1_addr),
    .wdata       (data1_wdata),
    .rdata       (data1_rdata),
    .bist_enable (bist_active & bist_select[1]),
    .bist_addr   (bist_addr),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_pattern(bist_pattern),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  // register fetched-line beats in the cycle after the macro read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aux0_q <= 1'b0;
      aux1_q <= 1'b0;
    end else begin
      aux0_q <= aux0;
      aux1_q <= aux1;
    end
  end

  always_ff @(posedge clk) begin
    aux_data_q <= (data0_rdata & {DATA_W{aux0_q}}) | (data1_rdata & {DATA_W{aux1_q}});
  end

  assign aux_rd_data = aux_data_q;

  // carry each issued beat through the macro read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
      flight_read0 <= 1'b0;
      flight_read1 <= 1'b0;
    end else begin
      flight_valid <= issue;
      flight_read0 <= read0;
      flight_read1 <= read1;
    end
  end

  always_ff @(posedge clk) begin
    flight_zero <= cur.error | cur_beat_fail;
    flight_id <= cur.id;
    flight_resp <= (cur.error | cur_beat_fail) ? RESP_SLVERR : RESP_OKAY;
    flight_last <= cur.last & cur_finish;
    flight_user <= cur.tagging ? cur_beat_tags : '0;
  end

  // Failing and error beats return zero data, and an idle macro's unknown output is masked.
  assign arrival.data = (data0_rdata & {DATA_W{flight_read0 & ~flight_zero}})
                        | (data1_rdata & {DATA_W{flight_read1 & ~flight_zero}});
  assign arrival.id = flight_id;
  assign arrival.resp = flight_resp;
  assign arrival.last = flight_last;
  assign arrival.user = flight_user;

  // drive R from a register, with the skid queue behind it
  assign out_take = out_valid & axi_rready;
  assign out_free = ~out_valid | out_take;
  assign skid_pop = out_free & (skid_count != 2'd0);
  assign skid_push = flight_valid & ~(out_free & (skid_count == 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_count <= 2'd0;
      skid_wr_ptr <= 1'b0;
      skid_rd_ptr <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= (skid_count != 2'd0) | flight_valid;
      end
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
      skid_wr_ptr <= skid_wr_ptr ^ skid_push;
      skid_rd_ptr <= skid_rd_ptr ^ skid_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_beat <= (skid_count != 2'd0) ? skid_entry[skid_rd_ptr] : arrival;
    end
    for (int e = 0; e < 2; e++) begin
      if (skid_push && skid_wr_ptr == 1'(e)) begin
        skid_entry[e] <= arrival;
      end
    end
  end

  assign axi_rvalid = out_valid;
  assign axi_rid = out_beat.id;
  assign axi_rdata = out_beat.data;
  assign axi_rresp = out_beat.resp;
  assign axi_rlast = out_beat.last;
  assign axi_ruser = out_beat.user;

  assign busy = ~&low_free | ~&high_free | head_valid | cur_valid | flight_valid | out_valid
                | (rq_count != 2'd0) | (look_count != '0) | lookup_out_valid | fetch_done_q;

endmodule
