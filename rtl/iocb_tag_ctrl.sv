// Tag cache control
module iocb_tag_ctrl
  import iocb_pkg::*;
#(
  parameter int PIN_ENTRIES = 8,
  parameter int PIN_W = 3
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // control and status
  input  logic                                 flush_req,
  output logic                                 flush_done,
  output logic                                 idle,
  output logic                                 dir_init_done,
  input  logic                                 lookup_busy,

  // tag-line requests to the home
  output logic                                 treq_valid,
  input  logic                                 treq_ready,
  output logic [OPCODE_W-1:0]                  treq_opcode,
  output logic [TXNID_W-1:0]                   treq_txnid,
  output logic [ADDR_W-9:0]                    treq_tline,

  // tag-line responses from the home
  input  logic                                 trsp_valid,
  input  logic [TXNID_W-1:0]                   trsp_txnid,
  input  logic                                 tfill_valid,
  input  logic [TXNID_W-1:0]                   tfill_txnid,
  input  logic [1:0]                           tfill_state,
  input  logic [63:0]                          tfill_data,

  // tag-line data to the home
  output logic                                 tdat_valid,
  input  logic                                 tdat_ready,
  output logic [OPCODE_W-1:0]                  tdat_opcode,
  output logic [TXNID_W-1:0]                   tdat_txnid,
  output logic [63:0]                          tdat_data,

  // tag-line snoops
  input  logic                                 tsnp_valid,
  output logic                                 tsnp_ready,
  input  logic [TXNID_W-1:0]                   tsnp_txnid,
  input  logic [ADDR_W-9:0]                    tsnp_tline,
  output logic                                 tsnp_resp_valid,
  input  logic                                 tsnp_resp_ready,
  output logic [TXNID_W-1:0]                   tsnp_resp_txnid,

  // maintenance requests to the lookup pipeline
  output logic                                 mnt_valid,
  output logic [7:0]                           mnt_set,
  output logic [23:0]                          mnt_tag,
  input  logic                                 mnt_go,
  output logic                                 mnt_p2_valid,
  output logic [7:0]                           mnt_p2_set,
  output logic                                 mnt_p2_pick_way,
  output logic                                 mnt_p2_pick_dirty,
  output logic [1:0]                           mnt_p2_way,
  output logic                                 mnt_p3_valid,
  output logic [7:0]                           mnt_p3_set,
  output logic                                 write_valid,
  output logic [7:0]                           write_set,
  output logic [127:0]                         write_row,
  output logic [3:0]                           write_way,
  output logic [63:0]                          write_word,
  output logic                                 lw_kill,
  output logic [7:0]                           lw_kill_set,
  input  logic [63:0]                          macro_word,
  input  logic [3:0][1:0]                      macro_states,
  input  logic [3:0][23:0]                     macro_tags,
  input  logic [3:0]                           macro_tag_equal,
  input  logic [3:0]                           macro_hit,
  input  logic [1:0]                           macro_pointer,

  // fill table
  output logic [FILL_ENTRIES-1:0]              fill_busy,
  output logic [FILL_ENTRIES-1:0]              fill_target,
  output logic [FILL_ENTRIES-1:0][31:0]        fill_tline,
  output logic [FILL_ENTRIES-1:0][1:0]         fill_way,
  output logic [FILL_ENTRIES-1:0]              fill_wb,
  output logic [FILL_ENTRIES-1:0][63:0]        fill_data,
  output logic                                 fill_any_free,
  output logic [2:0]                           fill_free_index,
  output logic [FILL_ENTRIES-1:0]              fill_wake,
  output logic                                 wake_any,
  input  logic                                 fill_new_valid,
  input  logic [31:0]                          fill_new_tline,
  input  logic [1:0]                           fill_new_way,
  input  logic                                 fill_new_unique,

  // pins
  input  logic [PIN_ENTRIES-1:0]               pin_valid,
  input  logic [PIN_ENTRIES-1:0][31:0]         pin_tline,
  input  logic [PIN_ENTRIES-1:0][1:0]          pin_way,
  input  logic [PIN_ENTRIES-1:0][63:0]         pin_tags,
  input  logic [PIN_ENTRIES-1:0][15:0]         pin_mask,
  input  logic [PIN_ENTRIES-1:0]               pin_pending,
  input  logic                                 pin_drain_valid,
  input  logic [PIN_W-1:0]                     pin_drain_index,
  input  logic                                 pin_freed,
  input  logic                                 pin_empty,
  input  logic                                 commit_busy,
  output logic                                 drain_take,
  output logic                                 drain_done,
  output logic [PIN_ENTRIES-1:0]               drain_hit,
  output logic                                 drain_clear,
  output logic                                 drain_refetch,
  output logic                                 lost_done,
  output logic [PIN_ENTRIES-1:0]               lost_hit,
  output logic                                 lost_clear,
  output logic                                 install_done,
  output logic [PIN_ENTRIES-1:0]               install_hit,
  output logic                                 install_held
);

  // fill-table phases
  localparam logic [2:0] PH_FREE = 3'd0;
  localparam logic [2:0] PH_REQ = 3'd1;
  localparam logic [2:0] PH_WAIT = 3'd2;
  localparam logic [2:0] PH_ARRIVED = 3'd3;
  localparam logic [2:0] PH_INSTALL = 3'd4;
  localparam logic [2:0] PH_WB_REQ = 3'd5;
  localparam logic [2:0] PH_WB_WAIT = 3'd6;
  localparam logic [2:0] PH_WB_DATA = 3'd7;

  // maintenance kinds
  localparam logic [1:0] K_SNOOP = 2'd0;
  localparam logic [1:0] K_INSTALL = 2'd1;
  localparam logic [1:0] K_DRAIN = 2'd2;
  localparam logic [1:0] K_FLUSH = 2'd3;

  // fill table
  logic [FILL_ENTRIES-1:0][2:0]  fill_phase;
  logic [FILL_ENTRIES-1:0]       fill_unique;
  logic [FILL_ENTRIES-1:0]       fill_taken;
  logic [FILL_ENTRIES-1:0][1:0]  fill_state;
  logic [FILL_ENTRIES-1:0]       fill_sending;
  logic                          tdat_from_fill;
  logic [2:0]                    tdat_fill_index;
  logic                          tdat_taken;
  logic [FILL_ENTRIES-1:0]       fill_arrived;
  logic [FILL_ENTRIES-1:0]       fill_sendable;
  logic [FILL_ENTRIES-1:0]       fill_wb_data;
  logic [2:0]                    arrived_index;
  logic [2:0]                    send_index;
  logic [FILL_ENTRIES-1:0]       free_first;
  logic [FILL_ENTRIES-1:0]       arrived_first;
  logic [FILL_ENTRIES-1:0]       send_first;
  logic [FILL_ENTRIES-1:0]       wb_data_first;
  logic                          install_take;
  logic                          treq_load;
  logic [31:0]                   fill_tline_read;
  logic [2:0]                    wb_data_index;

  // registered link inputs
  logic                          tfill_in_valid;
  logic [2:0]                    tfill_in_index;
  logic [1:0]                    tfill_in_state;
  logic                          trsp_in_valid;
  logic [2:0]                    trsp_in_index;
  logic                          snoop_valid;
  logic [TXNID_W-1:0]            snoop_txnid;
  logic [31:0]                   snoop_tline;
  logic                          snoop_accept;
  logic                          snoop_issue;
  logic                          snoop_valid_next;
  logic                          snoop_in_flight_next;
  logic                          snoop_resp_next;
  logic                          snoop_data_next;

  // snoop data waiting for the data channel
  logic                          snoop_data_valid;
  logic [TXNID_W-1:0]            snoop_data_txnid;
  logic [63:0]                   snoop_data_word;

  // maintenance candidate and pipeline
  logic                          cand_valid;
  logic [1:0]                    cand_kind;
  logic [2:0]                    cand_index;
  logic [31:0]                   cand_tline;
  logic                          cand_install;
  logic                          cand_drain;
  logic                          cand_flush;
  logic                          p2_valid;
  logic [1:0]                    p2_kind;
  logic [2:0]                    p2_index;
  logic [31:0]                   p2_tline;
  logic [TXNID_W-1:0]            p2_txnid;
  logic                          p3_valid;
  logic [1:0]                    p3_kind;
  logic [31:0]                   p3_tline;
  logic [TXNID_W-1:0]            p3_txnid;
  logic [1:0]                    p3_target;
  logic                          p3_taken;
  logic [1:0]                    p3_fill_state;
  logic [1:0]                    p3_drain_way;
  logic [FILL_ENTRIES-1:0]       p3_word_entries;
  logic [PIN_ENTRIES-1:0]        p3_pin_entries;
  logic [PIN_ENTRIES-1:0]        p2_pin_match;
  logic [FILL_ENTRIES-1:0]       p2_fill_match;
  logic [FILL_ENTRIES-1:0]       p3_fill_match;

  // stage 3 decisions
  logic [7:0]                    p3_set;
  logic [23:0]                   p3_atag;
  logic [3:0]                    hit;
  logic                          held;
  logic [1:0]                    hit_state;
  logic [3:0]                    sel_ways;
  logic [63:0]                   sel_word;
  logic [23:0]                   sel_atag;
  logic [31:0]                   sel_tline;
  logic [FILL_ENTRIES-1:0]       entry_cur;
  logic                          word_busy;
  logic                          wb_load;
  logic [FILL_ENTRIES-1:0]       read_entries;
  logic [63:0]                   entry_word;
  logic [1:0]                    entry_state;
  logic [PIN_ENTRIES-1:0]        pin_cur;
  logic [63:0]                   pend_tags;
  logic [15:0]                   pend_mask;
  logic                          pend_any;
  logic [63:0]                   pend_word;
  logic [FILL_ENTRIES-1:0]       arrived_cur;
  logic [FILL_ENTRIES-1:0]       wb_cur;
  logic                          own;
  logic [1:0]                    own_state;
  logic [63:0]                   own_word;
  logic                          own_pend;
  logic                          own_dirty;
  logic [63:0]                   wb_word;
  logic                          snoop_dirty;
  logic [63:0]                   snoop_word;
  logic                          is_snoop;
  logic                          is_install;
  logic                          is_drain;
  logic                          is_flush;
  logic [3:0]                    target_ways;
  logic                          install_ok;
  logic                          victim_dirty;
  logic [3:0]                    drain_ways;
  logic [3:0]                    owned_ways;
  logic                          drain_owned;
  logic                          drain_busy;
  logic                          drain_write;
  logic                          drain_alloc;
  logic [3:0]                    dirty_ways;
  logic                          flush_found;
  logic [3:0]                    flush_ways;
  logic                          flush_write;
  logic [PIN_ENTRIES-1:0]        flush_pin;
  logic                          write_load;
  logic [3:0][1:0]               row_states;
  logic [1:0]                    row_pointer;
  logic [3:0]                    row_way;
  logic [63:0]                   row_word;
  logic                          dirty_event;
  logic                          ctrl_alloc;
  logic [31:0]                   ctrl_alloc_tline;
  logic [1:0]                    ctrl_alloc_way;
  logic                          ctrl_alloc_fill;
  logic                          install_wb;

  // directory initialisation
  logic                          init_active;
  logic [7:0]                    init_set;

  // flush
  logic                          flush_req_in;
  logic                          flush_active;
  logic                          flush_dirtied;
  logic                          flush_swept;
  logic                          flush_inflight;
  logic [7:0]                    flush_set;

  function automatic logic [2:0] first8(input logic [7:0] vector);
    first8 = '0;
    for (int index = 7; index >= 0; index--) begin
      if (vector[index]) begin
        first8 = 3'(index);
      end
    end
  endfunction

  function automatic logic [7:0] first_hot8(input logic [7:0] vector);
    for (int index = 0; index < 8; index++) begin
      first_hot8[index] = vector[index];
      for (int lower = 0; lower < index; lower++) begin
        first_hot8[index] = first_hot8[index] & ~vector[lower];
      end
    end
  endfunction

  function automatic logic [1:0] encode4(input logic [3:0] vector);
    encode4 = '0;
    for (int index = 3; index >= 0; index--) begin
      if (vector[index]) begin
        encode4 = 2'(index);
      end
    end
  endfunction

  function automatic logic [63:0] apply_pending(input logic [63:0] word, input logic [63:0] tags, input logic [15:0] mask);
    for (int granule = 0; granule < 16; granule++) begin
      apply_pending[4*granule +: 4] = mask[granule] ? tags[4*granule +: 4] : word[4*granule +: 4];
    end
  endfunction

  // decode the fill table
  for (genvar entry = 0; entry < FILL_ENTRIES; entry++) begin : g_phase
    assign fill_busy[entry] = fill_phase[entry] != PH_FREE;
    assign fill_target[entry] = (fill_phase[entry] == PH_REQ) | (fill_phase[entry] == PH_WAIT)
                              | (fill_phase[entry] == PH_ARRIVED) | (fill_phase[entry] == PH_INSTALL);
    assign fill_arrived[entry] = fill_phase[entry] == PH_ARRIVED;
    assign fill_sendable[entry] = (fill_phase[entry] == PH_REQ) | (fill_phase[entry] == PH_WB_REQ);
    assign fill_wb_data[entry] = (fill_phase[entry] == PH_WB_DATA) & ~fill_sending[entry];
    assign fill_wb[entry] = ~fill_taken[entry] & ((fill_phase[entry] == PH_WB_REQ) | (fill_phase[entry] == PH_WB_WAIT)
                                                 | (fill_phase[entry] == PH_WB_DATA));
  end

  assign fill_any_free = ~&fill_busy;
  assign fill_free_index = first8(~fill_busy);
  assign arrived_index = first8(fill_arrived);
  assign send_index = first8(fill_sendable);

  // one read of the tag lines serves an install taken as the candidate and, in other cycles, a request
  assign install_take = ~cand_valid & cand_install;
  assign treq_load = ~treq_valid & |fill_sendable & ~install_take;
  assign fill_tline_read = fill_tline[install_take ? arrived_index : send_index];
  assign wb_data_index = first8(fill_wb_data);
  assign free_first = first_hot8(~fill_busy);
  assign arrived_first = first_hot8(fill_arrived);
  assign send_first = first_hot8(fill_sendable);
  assign wb_data_first = first_hot8(fill_wb_data);

  // register the link inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tfill_in_valid <= 1'b0;
      trsp_in_valid <= 1'b0;
    end else begin
      tfill_in_valid <= tfill_valid;
      trsp_in_valid <= trsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    tfill_in_index <= tfill_txnid[2:0];
    tfill_in_state <= tfill_state;
    trsp_in_index <= trsp_txnid[2:0];
  end

  // hold one snoop at the edge
  assign snoop_accept = tsnp_valid & tsnp_ready;
  assign snoop_valid_next = (snoop_valid & ~(mnt_go & snoop_issue)) | snoop_accept;

  // Decide a cycle ahead whether the held snoop may issue, so that the macro request comes straight from
  // registers. A snoop issues only once the answer of the one before has left for the link, SnpRespData in
  // the TXDAT output register included, so that answers reach the link one at a time and in the order the
  // snoops were taken, as the read buffer counts them. The TXDAT term also holds in the cycle in which the
  // link takes the beat, which keeps tdat_ready out of this path.
  assign snoop_in_flight_next = (mnt_go & snoop_issue) | (p2_valid & (p2_kind == K_SNOOP));
  assign snoop_resp_next = (is_snoop & ~snoop_dirty) | (tsnp_resp_valid & ~tsnp_resp_ready);
  assign snoop_data_next = (is_snoop & snoop_dirty) | snoop_data_valid | (tdat_valid & (tdat_opcode == DAT_SNP_RESP_DATA));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_valid <= 1'b0;
      snoop_issue <= 1'b0;
      tsnp_ready <= 1'b0;
    end else begin
      snoop_valid <= snoop_valid_next;
      snoop_issue <= snoop_valid_next & ~snoop_in_flight_next & ~snoop_resp_next & ~snoop_data_next;
      tsnp_ready <= dir_init_done & ~snoop_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_accept) begin
      snoop_txnid <= tsnp_txnid;
      snoop_tline <= tsnp_tline;
    end
  end

  // choose the next installation, pending-word write or flush step
  assign cand_install = |fill_arrived;
  assign cand_drain = pin_drain_valid & fill_any_free;
  assign cand_flush = flush_active & ~flush_inflight & fill_any_free;
  assign drain_take = ~cand_valid & ~cand_install & cand_drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      flush_inflight <= 1'b0;
    end else begin
      if (~cand_valid) begin
        cand_valid <= cand_install | cand_drain | cand_flush;
      end else if (mnt_go & ~snoop_issue) begin
        cand_valid <= 1'b0;
      end
      if (~cand_valid & ~cand_install & ~cand_drain & cand_flush) begin
        flush_inflight <= 1'b1;
      end else if (p3_valid & is_flush) begin
        flush_inflight <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~cand_valid) begin
      if (cand_install) begin
        cand_kind <= K_INSTALL;
        cand_index <= arrived_index;
        cand_tline <= fill_tline_read;
      end else if (cand_drain) begin
        cand_kind <= K_DRAIN;
        cand_index <= 3'(pin_drain_index);
        cand_tline <= pin_tline[pin_drain_index];
      end else begin
        cand_kind <= K_FLUSH;
        cand_index <= '0;
        cand_tline <= {24'd0, flush_set};
      end
    end
  end

  // snoops go first
  assign mnt_valid = snoop_issue | cand_valid;
  assign mnt_set = snoop_issue ? snoop_tline[7:0] : cand_tline[7:0];
  assign mnt_tag = snoop_issue ? snoop_tline[31:8] : cand_tline[31:8];

  // carry the maintenance op down the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
    end else begin
      p2_valid <= mnt_go;
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    p2_kind <= snoop_issue ? K_SNOOP : cand_kind;
    p2_index <= cand_index;
    p2_tline <= snoop_issue ? snoop_tline : cand_tline;
    p2_txnid <= snoop_txnid;
  end

  for (genvar entry = 0; entry < PIN_ENTRIES; entry++) begin : g_p2_pin
    assign p2_pin_match[entry] = pin_valid[entry] & (pin_tline[entry] == p2_tline);
  end

  for (genvar entry = 0; entry < FILL_ENTRIES; entry++) begin : g_p2_fill
    assign p2_fill_match[entry] = fill_busy[entry] & (fill_tline[entry] == p2_tline);
  end

  always_ff @(posedge clk) begin
    p3_kind <= p2_kind;
    p3_tline <= p2_tline;
    p3_txnid <= p2_txnid;
    p3_fill_match <= p2_fill_match;
  end

  // read the op's own fill and pin entry a cycle early; no other op of the set can change them meanwhile
  always_ff @(posedge clk) begin
    p3_target <= mnt_p2_way;
    p3_taken <= fill_taken[p2_index];
    p3_fill_state <= fill_state[p2_index];
    p3_drain_way <= pin_way[p2_index];
  end

  // pick the fill-table word a cycle early too: an install's own entry, or the entry that holds the snooped
  // line, of which the table holds at most one
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < FILL_ENTRIES; entry++) begin
      p3_word_entries[entry] <= (p2_kind == K_INSTALL) ? (p2_index == 3'(entry)) : p2_fill_match[entry];
    end
    for (int entry = 0; entry < PIN_ENTRIES; entry++) begin
      p3_pin_entries[entry] <= (p2_kind == K_DRAIN) ? (p2_index == 3'(entry)) : p2_pin_match[entry];
    end
  end

  assign mnt_p2_valid = p2_valid;
  assign mnt_p2_set = p2_tline[7:0];

  // the word that the op needs: an install's target way, a flush step's first dirty way, else the hit way
  assign mnt_p2_pick_way = p2_kind == K_INSTALL;
  assign mnt_p2_pick_dirty = p2_kind == K_FLUSH;
  assign mnt_p2_way = fill_way[p2_index];
  assign mnt_p3_valid = p3_valid;
  assign mnt_p3_set = p3_tline[7:0];

  // stage 3: the way that holds the tag line
  assign p3_set = p3_tline[7:0];
  assign p3_atag = p3_tline[31:8];
  assign is_snoop = p3_valid & (p3_kind == K_SNOOP);
  assign is_install = p3_valid & (p3_kind == K_INSTALL);
  assign is_drain = p3_valid & (p3_kind == K_DRAIN);
  assign is_flush = p3_valid & (p3_kind == K_FLUSH);

  // the hit vector comes registered with the macro read
  assign hit = macro_hit;
  assign held = |hit;

  for (genvar way = 0; way < 4; way++) begin : g_way_flags
    assign dirty_ways[way] = macro_states[way] == STATE_UD;
    assign owned_ways[way] = macro_tag_equal[way] & macro_states[way][1];
  end

  always_comb begin
    hit_state = STATE_I;
    for (int way = 0; way < 4; way++) begin
      hit_state = hit_state | (hit[way] ? macro_states[way] : STATE_I);
    end
  end

  // pick the first dirty way for a flush step
  assign flush_ways[0] = dirty_ways[0];
  assign flush_ways[1] = dirty_ways[1] & ~dirty_ways[0];
  assign flush_ways[2] = dirty_ways[2] & ~|dirty_ways[1:0];
  assign flush_ways[3] = dirty_ways[3] & ~|dirty_ways[2:0];

  assign target_ways = 4'b0001 << p3_target;
  assign drain_ways = 4'b0001 << p3_drain_way;

  // one way serves every kind: the snooped way, the install target, the drained way or the flushed way; the
  // lookup pipeline keeps that way's word, and a drain that needs its word writes into the hit way
  assign sel_ways = is_snoop ? hit : (is_install ? target_ways : (is_drain ? drain_ways : flush_ways));
  assign sel_word = macro_word;

  always_comb begin
    sel_atag = '0;
    for (int way = 0; way < 4; way++) begin
      sel_atag = sel_atag | (sel_ways[way] ? macro_tags[way] : 24'd0);
    end
  end

  assign sel_tline = {sel_atag, p3_set};

  // pending granules of the tag line, or of the drained entry; a pin released since the match has no
  // pending granule, and a new pin in its entry takes priority over what this stage reports
  assign pin_cur = p3_pin_entries;

  always_comb begin
    pend_tags = '0;
    pend_mask = '0;
    for (int entry = 0; entry < PIN_ENTRIES; entry++) begin
      pend_tags = pend_tags | (pin_cur[entry] ? pin_tags[entry] : 64'd0);
      pend_mask = pend_mask | (pin_cur[entry] ? pin_mask[entry] : 16'd0);
    end
  end

  assign pend_any = |(pin_cur & pin_pending);

  // snoop: the line may sit in a way, in an arrived fill or in a write-back whose data has not left
  for (genvar entry = 0; entry < FILL_ENTRIES; entry++) begin : g_snoop_fill
    assign arrived_cur[entry] = p3_fill_match[entry] & ~fill_taken[entry]
                              & ((fill_phase[entry] == PH_ARRIVED) | (fill_phase[entry] == PH_INSTALL));
    assign wb_cur[entry] = p3_fill_match[entry] & ~fill_taken[entry] & ~fill_sending[entry]
                         & ((fill_phase[entry] == PH_WB_REQ) | (fill_phase[entry] == PH_WB_WAIT) | (fill_phase[entry] == PH_WB_DATA));
  end

  // the snooped line's arrived fill or write-back
  assign entry_cur = arrived_cur | wb_cur;

  // share one read of the fill words between this stage and the write-back data, which waits for a cycle
  // in which a snoop or an install does not need it
  assign word_busy = p3_valid & ((p3_kind == K_SNOOP) | (p3_kind == K_INSTALL));
  assign wb_load = ~word_busy & |fill_wb_data;

  for (genvar entry = 0; entry < FILL_ENTRIES; entry++) begin : g_read_entries
    assign read_entries[entry] = word_busy ? p3_word_entries[entry] : wb_data_first[entry];
  end

  always_comb begin
    entry_word = '0;
    entry_state = STATE_I;
    for (int entry = 0; entry < FILL_ENTRIES; entry++) begin
      entry_word = entry_word | (read_entries[entry] ? fill_data[entry] : 64'd0);
      entry_state = entry_state | (entry_cur[entry] ? fill_state[entry] : STATE_I);
    end
  end

  // the owned word with its pending granules, for a dirty snoop and for a drain into its way
  assign own_state = held ? hit_state : (|arrived_cur ? entry_state : STATE_I);
  assign own_word = held ? sel_word : entry_word;
  assign pend_word = apply_pending(own_word, pend_tags, pend_mask);
  assign wb_word = entry_word;
  assign own = held | |arrived_cur;
  assign own_pend = pend_any & own_state[1];
  assign own_dirty = own & ((own_state == STATE_UD) | own_pend);
  assign snoop_dirty = own_dirty | |wb_cur;
  assign snoop_word = own_dirty ? pend_word : wb_word;

  // install: the target way's old line leaves, dirty ones by write-back
  assign install_ok = is_install & ~p3_taken;
  assign victim_dirty = |(target_ways & dirty_ways & ~macro_tag_equal);
  assign install_wb = install_ok & victim_dirty;

  // pending-word write: straight into a way held unique, else fetch the line again; a way held unique
  // holds the line, so the owned word above is the drained way's word
  assign drain_owned = |(drain_ways & owned_ways);
  assign drain_busy = |(p3_fill_match & fill_busy);
  assign drain_write = is_drain & pend_any & drain_owned;
  assign drain_alloc = is_drain & pend_any & ~drain_owned & ~drain_busy & fill_any_free;

  // flush step: write back the first dirty way of the set and give it up, as the home takes a write-back as
  // the end of ownership; a pinned way stays reserved and its pin refetches the line
  assign flush_found = |dirty_ways;
  assign flush_write = is_flush & flush_found & fill_any_free;

  for (genvar entry = 0; entry < PIN_ENTRIES; entry++) begin : g_flush_pin
    assign flush_pin[entry] = pin_valid[entry] & (pin_tline[entry][7:0] == p3_set) & |(flush_ways & (4'b0001 << pin_way[entry]));
  end

  // build the new row
  for (genvar way = 0; way < 4; way++) begin : g_row
    always_comb begin
      row_states[way] = macro_states[way];
      if ((is_snoop & hit[way]) | (flush_write & flush_ways[way])) begin
        row_states[way] = STATE_I;
      end
      if (install_ok & target_ways[way]) begin
        row_states[way] = p3_fill_state;
      end
      if (drain_write & drain_ways[way]) begin
        row_states[way] = STATE_UD;
      end
    end
  end

  assign row_pointer = install_ok ? p3_target + 2'd1 : macro_pointer;
  assign row_way = install_ok ? target_ways : (drain_write ? drain_ways : 4'b0000);
  assign row_word = install_ok ? entry_word : pend_word;
  assign write_load = (is_snoop & held) | install_ok | drain_write | flush_write;

  assign dirty_event = drain_write | (install_ok & (p3_fill_state == STATE_UD));

  // register the row write, or clear the directory after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      init_active <= 1'b1;
      init_set <= '0;
      dir_init_done <= 1'b0;
    end else begin
      write_valid <= init_active | write_load;
      if (init_active) begin
        init_set <= init_set + 8'd1;
        if (init_set == 8'hFF) begin
          init_active <= 1'b0;
        end
      end
      dir_init_done <= ~init_active;
    end
  end

  always_ff @(posedge clk) begin
    if (init_active) begin
      write_set <= init_set;
      write_row <= '0;
      write_way <= '0;
      write_word <= '0;
    end else begin
      write_set <= p3_set;
      write_way <= row_way;
      write_word <= row_word;
      write_row <= '0;
      for (int way = 0; way < 4; way++) begin
        write_row[26*way +: 26] <= {row_states[way], (install_ok & target_ways[way]) ? p3_atag : macro_tags[way]};
      end
      write_row[105:104] <= row_pointer;
    end
  end

  assign lw_kill = write_load;
  assign lw_kill_set = p3_set;

  // report to the pin table
  assign drain_done = is_drain;
  assign drain_hit = pin_cur;
  assign drain_clear = drain_write;
  assign drain_refetch = drain_alloc;
  assign lost_done = (is_snoop & |pin_cur) | (flush_write & |flush_pin);
  assign lost_hit = is_snoop ? pin_cur : flush_pin;
  assign lost_clear = is_snoop & own_dirty;
  assign install_done = is_install;
  assign install_hit = pin_cur;
  assign install_held = ~p3_taken & (p3_fill_state != STATE_I);

  // new fill-table entries from a refetch or a flush write-back
  assign ctrl_alloc = drain_alloc | flush_write;
  assign ctrl_alloc_fill = drain_alloc;
  assign ctrl_alloc_tline = drain_alloc ? p3_tline : sel_tline;
  assign ctrl_alloc_way = p3_drain_way;

  // update the fill table
  for (genvar entry = 0; entry < FILL_ENTRIES; entry++) begin : g_fill
    logic alloc_lookup;
    logic alloc_ctrl;
    logic sent;
    logic filled;
    logic arriving;
    logic granted;
    logic loaded;
    logic delivered;
    logic dropped;
    logic installed;

    assign alloc_lookup = fill_new_valid & free_first[entry];
    assign alloc_ctrl = ctrl_alloc & free_first[entry];
    assign sent = treq_load & send_first[entry];
    assign filled = tfill_in_valid & (tfill_in_index == 3'(entry)) & (fill_phase[entry] == PH_WAIT);
    assign arriving = tfill_valid & (tfill_txnid[2:0] == 3'(entry)) & (fill_phase[entry] == PH_WAIT);
    assign granted = trsp_in_valid & (trsp_in_index == 3'(entry)) & (fill_phase[entry] == PH_WB_WAIT);
    assign loaded = ~tdat_valid & ~snoop_data_valid & wb_load & wb_data_first[entry];
    assign delivered = tdat_taken & (tdat_fill_index == 3'(entry));
    // a write-back requested in this cycle is not dropped, as the request goes first below, and its
    // early wake costs a parked lookup no more than a replay
    assign dropped = is_snoop & wb_cur[entry] & (fill_phase[entry] == PH_WB_REQ);
    assign installed = is_install & p3_word_entries[entry];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_phase[entry] <= PH_FREE;
        fill_taken[entry] <= 1'b0;
        fill_sending[entry] <= 1'b0;
      end else begin
        if (alloc_ctrl) begin
          fill_phase[entry] <= ctrl_alloc_fill ? PH_REQ : PH_WB_REQ;
          fill_taken[entry] <= 1'b0;
        end else if (alloc_lookup) begin
          fill_phase[entry] <= PH_REQ;
          fill_taken[entry] <= 1'b0;
        end else if (sent) begin
          fill_phase[entry] <= (fill_phase[entry] == PH_REQ) ? PH_WAIT : PH_WB_WAIT;
        end else if (dropped) begin
          fill_phase[entry] <= PH_FREE;
        end else if (filled) begin
          fill_phase[entry] <= PH_ARRIVED;
        end else if (~cand_valid & arrived_first[entry]) begin
          fill_phase[entry] <= PH_INSTALL;
        end else if (installed) begin
          fill_phase[entry] <= install_wb ? PH_WB_REQ : PH_FREE;
          fill_taken[entry] <= 1'b0;
        end else if (granted) begin
          fill_phase[entry] <= PH_WB_DATA;
        end else if (delivered) begin
          fill_phase[entry] <= PH_FREE;
        end

        // keep a write-back until the link takes its data, so that reads still find the word
        if (loaded) begin
          fill_sending[entry] <= 1'b1;
        end else if (delivered) begin
          fill_sending[entry] <= 1'b0;
        end

        // a snoop takes an arrived line or the word of a write-back whose data has not left; a write-back
        // not yet requested is dropped, and one already requested sends WriteDataCancel after its grant,
        // so that the home keeps the tags that the snooping agent may have written since
        if (is_snoop & (arrived_cur[entry] | wb_cur[entry])) begin
          fill_taken[entry] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_ctrl) begin
        fill_tline[entry] <= ctrl_alloc_tline;
        fill_way[entry] <= ctrl_alloc_way;
        fill_unique[entry] <= 1'b1;
      end else if (alloc_lookup) begin
        fill_tline[entry] <= fill_new_tline;
        fill_way[entry] <= fill_new_way;
        fill_unique[entry] <= fill_new_unique;
      end else if (filled) begin
        fill_state[entry] <= tfill_in_state;
      end else if (installed & install_wb) begin
        fill_tline[entry] <= sel_tline;
      end
    end

    // write a filled word straight from the link, a cycle ahead of its phase, since no other write can
    // reach an entry that waits for its fill
    always_ff @(posedge clk) begin
      if (alloc_ctrl | (installed & install_wb)) begin
        fill_data[entry] <= sel_word;
      end else if (arriving) begin
        fill_data[entry] <= tfill_data;
      end
    end

    assign fill_wake[entry] = installed | delivered | dropped;
  end

  assign wake_any = (|fill_wake) | pin_freed;

  // send fill and write-back requests; a request loads only into an empty register, so that the link's
  // ready reaches no state beyond the valid bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      treq_valid <= 1'b0;
    end else if (treq_valid) begin
      treq_valid <= ~treq_ready;
    end else begin
      treq_valid <= treq_load;
    end
  end

  always_ff @(posedge clk) begin
    if (treq_load) begin
      treq_tline <= fill_tline_read;
      if (fill_phase[send_index] == PH_REQ) begin
        treq_opcode <= fill_unique[send_index] ? REQ_READ_TAG_UNIQUE : REQ_READ_TAG_SHARED;
        treq_txnid <= TXNID_TAG_FILL + {5'd0, send_index};
      end else begin
        treq_opcode <= REQ_WRITE_BACK_TAG;
        treq_txnid <= TXNID_TAG_WB + {5'd0, send_index};
      end
    end
  end

  // answer each snoop, with the tag word when it was dirty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tsnp_resp_valid <= 1'b0;
      snoop_data_valid <= 1'b0;
    end else begin
      if (is_snoop & ~snoop_dirty) begin
        tsnp_resp_valid <= 1'b1;
      end else if (tsnp_resp_ready) begin
        tsnp_resp_valid <= 1'b0;
      end
      if (is_snoop & snoop_dirty) begin
        snoop_data_valid <= 1'b1;
      end else if (~tdat_valid) begin
        snoop_data_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (is_snoop) begin
      tsnp_resp_txnid <= p3_txnid;
      snoop_data_txnid <= p3_txnid;
      snoop_data_word <= snoop_word;
    end
  end

  // send snoop data first, then write-back data; as with requests, a beat loads only into an empty
  // register, and the fill table learns of a delivered write-back a cycle after the link takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tdat_valid <= 1'b0;
      tdat_from_fill <= 1'b0;
      tdat_taken <= 1'b0;
    end else begin
      tdat_taken <= tdat_valid & tdat_ready & tdat_from_fill;
      if (tdat_valid) begin
        tdat_valid <= ~tdat_ready;
      end else begin
        tdat_valid <= snoop_data_valid | wb_load;
        tdat_from_fill <= ~snoop_data_valid & wb_load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~tdat_valid) begin
      if (snoop_data_valid) begin
        tdat_opcode <= DAT_SNP_RESP_DATA;
        tdat_txnid <= snoop_data_txnid;
        tdat_data <= snoop_data_word;
      end else if (wb_load) begin
        tdat_opcode <= fill_taken[wb_data_index] ? DAT_WRITE_CANCEL : DAT_COPY_BACK;
        tdat_txnid <= TXNID_TAG_WB + {5'd0, wb_data_index};
        tdat_data <= entry_word;
        tdat_fill_index <= wb_data_index;
      end
    end
  end

  // sweep every set for dirty lines while a flush is requested, again if a line turned dirty meanwhile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_req_in <= 1'b0;
      flush_active <= 1'b0;
      flush_dirtied <= 1'b0;
      flush_swept <= 1'b0;
      flush_set <= '0;
      flush_done <= 1'b0;
    end else begin
      flush_req_in <= flush_req;
      if (~flush_req_in) begin
        flush_active <= 1'b0;
        flush_swept <= 1'b0;
      end else if (~flush_active & (~flush_swept | dirty_event)) begin
        flush_active <= 1'b1;
        flush_swept <= 1'b0;
        flush_dirtied <= 1'b0;
        flush_set <= '0;
      end else if (is_flush & ~flush_found) begin
        if (flush_set == 8'hFF) begin
          flush_set <= '0;
          flush_dirtied <= 1'b0;
          if (~flush_dirtied & ~dirty_event) begin
            flush_active <= 1'b0;
            flush_swept <= 1'b1;
          end
        end else begin
          flush_set <= flush_set + 8'd1;
          if (dirty_event) begin
            flush_dirtied <= 1'b1;
          end
        end
      end else if (dirty_event) begin
        flush_dirtied <= 1'b1;
      end
      flush_done <= flush_req_in & flush_swept & ~flush_active & ~dirty_event & ~|fill_busy;
    end
  end

  // report the partition idle; a snoop taken in this cycle counts at once, because the clamps may close in
  // the next cycle, when the link no longer shows it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= dir_init_done & ~lookup_busy & ~|fill_busy & pin_empty & ~commit_busy & ~snoop_accept
            & ~snoop_valid & ~p2_valid & ~p3_valid & ~write_valid & ~cand_valid
            & ~tsnp_resp_valid & ~snoop_data_valid & ~tdat_valid & ~treq_valid
            & ~tfill_in_valid & ~trsp_in_valid & ~flush_active;
    end
  end

endmodule
