// Tag-line pins and write-side registers
module iocb_tag_pin
  import iocb_pkg::*;
#(
  parameter int PIN_ENTRIES = 8,
  parameter int PIN_W = 3
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // tag commits of full-line writes and of merges
  input  logic                                commit_valid,
  output logic                                commit_ready,
  input  logic [LINE_W-1:0]                   commit_line,
  input  logic [LINE_TAG_W-1:0]               commit_tags,
  input  logic [3:0]                          commit_tmask,
  input  logic                                merge_commit_valid,
  input  logic [LINE_W-1:0]                   merge_commit_line,
  input  logic [LINE_TAG_W-1:0]               merge_commit_tags,
  input  logic [3:0]                          merge_commit_tmask,

  // pins taken and released by write lookups
  input  logic                                inc_valid,
  input  logic [PIN_ENTRIES-1:0]              inc_hit,
  input  logic                                new_valid,
  input  logic [31:0]                         new_tline,
  input  logic [1:0]                          new_way,
  input  logic                                undo,

  // maintenance results
  input  logic                                drain_take,
  input  logic                                drain_done,
  input  logic [PIN_ENTRIES-1:0]              drain_hit,
  input  logic                                drain_clear,
  input  logic                                drain_refetch,
  input  logic                                lost_done,
  input  logic [PIN_ENTRIES-1:0]              lost_hit,
  input  logic                                lost_clear,
  input  logic                                install_done,
  input  logic [PIN_ENTRIES-1:0]              install_hit,
  input  logic                                install_held,

  // table contents
  output logic [PIN_ENTRIES-1:0]              pin_valid,
  output logic [PIN_ENTRIES-1:0][31:0]        pin_tline,
  output logic [PIN_ENTRIES-1:0][1:0]         pin_way,
  output logic [PIN_ENTRIES-1:0][63:0]        pin_tags,
  output logic [PIN_ENTRIES-1:0][15:0]        pin_mask,
  output logic [PIN_ENTRIES-1:0]              pin_pending,
  output logic                                any_free,
  output logic                                read_stall,
  output logic                                drain_valid,
  output logic [PIN_W-1:0]                    drain_index,
  output logic                                freed,
  output logic                                empty,
  output logic                                commit_busy
);

  logic                              commit_in_valid;
  logic                              commit_in_next;
  logic [LINE_W-1:0]                 commit_in_line;
  logic [LINE_TAG_W-1:0]             commit_in_tags;
  logic [3:0]                        commit_in_tmask;
  logic                              merge_in_valid;
  logic [LINE_W-1:0]                 merge_in_line;
  logic [LINE_TAG_W-1:0]             merge_in_tags;
  logic [3:0]                        merge_in_tmask;
  logic                              apply_valid;
  logic [LINE_W-1:0]                 apply_line;
  logic [LINE_TAG_W-1:0]             apply_tags;
  logic [3:0]                        apply_tmask;
  logic [PIN_ENTRIES-1:0][5:0]       pin_count;
  logic [PIN_ENTRIES-1:0]            pin_lost;
  logic [PIN_ENTRIES-1:0]            pin_draining;
  logic [PIN_ENTRIES-1:0]            pin_refetch;
  logic [PIN_ENTRIES-1:0]            last_hit;
  logic [PIN_ENTRIES-1:0]            apply_hit;
  logic [PIN_ENTRIES-1:0]            new_hit;
  logic [PIN_ENTRIES-1:0]            free_now;
  logic [PIN_ENTRIES-1:0]            count_zero;
  logic [PIN_ENTRIES-1:0]            drain_ready;
  logic [PIN_ENTRIES-1:0]            stall_entry;
  logic [PIN_W-1:0]                  free_index;
  logic [15:0]                       apply_mask16;
  logic [63:0]                       apply_tags64;
  logic [63:0]                       apply_sel64;

  // register both commit sources at the edge; a merge commit is always taken, so a full-line commit
  // waits in its register while a merge commit is applied
  assign commit_in_next = (commit_in_valid & merge_in_valid) | (commit_valid & commit_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_ready <= 1'b0;
      commit_in_valid <= 1'b0;
      merge_in_valid <= 1'b0;
    end else begin
      commit_ready <= ~commit_in_next;
      commit_in_valid <= commit_in_next;
      merge_in_valid <= merge_commit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid & commit_ready) begin
      commit_in_line <= commit_line;
      commit_in_tags <= commit_tags;
      commit_in_tmask <= commit_tmask;
    end
    if (merge_commit_valid) begin
      merge_in_line <= merge_commit_line;
      merge_in_tags <= merge_commit_tags;
      merge_in_tmask <= merge_commit_tmask;
    end
  end

  assign commit_busy = commit_in_valid | merge_in_valid;

  // apply one commit a cycle, merges first
  assign apply_valid = merge_in_valid | commit_in_valid;
  assign apply_line = merge_in_valid ? merge_in_line : commit_in_line;
  assign apply_tags = merge_in_valid ? merge_in_tags : commit_in_tags;
  assign apply_tmask = merge_in_valid ? merge_in_tmask : commit_in_tmask;

  // place the commit's line field in the tag word
  always_comb begin
    apply_mask16 = '0;
    apply_tags64 = '0;
    apply_mask16[4*apply_line[1:0] +: 4] = apply_tmask;
    apply_tags64[16*apply_line[1:0] +: 16] = apply_tags;
  end

  for (genvar granule = 0; granule < 16; granule++) begin : g_expand
    assign apply_sel64[4*granule +: 4] = {4{apply_mask16[granule]}};
  end

  // match commits against the pinned tag lines
  for (genvar entry = 0; entry < PIN_ENTRIES; entry++) begin : g_match
    assign apply_hit[entry] = apply_valid & pin_valid[entry] & (pin_tline[entry] == apply_line[LINE_W-1:2]);
  end

  // find a free entry
  always_comb begin
    free_index = '0;
    for (int entry = PIN_ENTRIES - 1; entry >= 0; entry--) begin
      if (!pin_valid[entry]) begin
        free_index = PIN_W'(entry);
      end
    end
  end

  assign any_free = ~&pin_valid;

  for (genvar entry = 0; entry < PIN_ENTRIES; entry++) begin : g_new
    assign new_hit[entry] = new_valid & (free_index == PIN_W'(entry));
  end

  // release an entry with no pin, no pending tag and no maintenance
  for (genvar entry = 0; entry < PIN_ENTRIES; entry++) begin : g_free
    assign count_zero[entry] = pin_count[entry] == '0;
    assign free_now[entry] = pin_valid[entry] & count_zero[entry] & ~pin_pending[entry]
                           & ~pin_draining[entry] & ~pin_refetch[entry] & ~(inc_valid & inc_hit[entry]);
  end

  // report a release to parked lookups without the pins taken this cycle, which would put the lookup's own
  // decision on its wake path; an entry kept by a new pin only costs a parked lookup a replay
  assign freed = |(pin_valid & ~pin_pending & ~pin_draining & ~pin_refetch & count_zero);
  assign empty = ~|pin_valid;

  // remember the last pin taken, so that a failed check can give it back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_hit <= '0;
    end else begin
      last_hit <= (inc_valid ? inc_hit : '0) | new_hit;
    end
  end

  // update each entry
  for (genvar entry = 0; entry < PIN_ENTRIES; entry++) begin : g_entry
    logic       add;
    logic       sub_undo;
    logic       sub_commit;
    logic       clear;
    logic [5:0] count_next;

    assign add = inc_valid & inc_hit[entry];
    assign sub_undo = undo & last_hit[entry];
    assign sub_commit = apply_hit[entry];
    assign clear = (drain_done & drain_hit[entry] & drain_clear) | (lost_done & lost_hit[entry] & lost_clear);
    assign count_next = pin_count[entry] + {5'd0, add} - {5'd0, sub_undo} - {5'd0, sub_commit};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pin_valid[entry] <= 1'b0;
        pin_count[entry] <= '0;
        pin_mask[entry] <= '0;
        pin_pending[entry] <= 1'b0;
        pin_lost[entry] <= 1'b0;
        pin_draining[entry] <= 1'b0;
        pin_refetch[entry] <= 1'b0;
      end else if (new_hit[entry]) begin
        pin_valid[entry] <= 1'b1;
        pin_count[entry] <= 6'd1;
        pin_mask[entry] <= '0;
        pin_pending[entry] <= 1'b0;
        pin_lost[entry] <= 1'b0;
        pin_draining[entry] <= 1'b0;
        pin_refetch[entry] <= 1'b0;
      end else begin
        if (free_now[entry]) begin
          pin_valid[entry] <= 1'b0;
        end
        pin_count[entry] <= count_next;
        pin_mask[entry] <= (clear ? 16'd0 : pin_mask[entry]) | (sub_commit ? apply_mask16 : 16'd0);

        // keep a flag of a non-zero mask, so that readers need no wide reduction
        pin_pending[entry] <= (~clear & pin_pending[entry]) | (sub_commit & (apply_tmask != '0));

        // a snoop or a flush takes the line but the way stays reserved
        if (lost_done & lost_hit[entry]) begin
          pin_lost[entry] <= 1'b1;
        end else if (install_done & install_hit[entry] & install_held) begin
          pin_lost[entry] <= 1'b0;
        end

        if (drain_take & (drain_index == PIN_W'(entry))) begin
          pin_draining[entry] <= 1'b1;
        end else if (drain_done & drain_hit[entry]) begin
          pin_draining[entry] <= 1'b0;
        end

        if (drain_done & drain_hit[entry] & drain_refetch) begin
          pin_refetch[entry] <= 1'b1;
        end else if (install_done & install_hit[entry]) begin
          pin_refetch[entry] <= 1'b0;
        end
      end
    end

    // merge the granules of each commit into the pending word
    always_ff @(posedge clk) begin
      if (new_hit[entry]) begin
        pin_tline[entry] <= new_tline;
        pin_way[entry] <= new_way;
      end
      if (sub_commit) begin
        pin_tags[entry] <= (pin_tags[entry] & ~apply_sel64) | (apply_tags64 & apply_sel64);
      end
    end
  end

  // pick a pending word to write back into its way
  for (genvar entry = 0; entry < PIN_ENTRIES; entry++) begin : g_drain
    assign drain_ready[entry] = pin_valid[entry] & pin_pending[entry]
                              & ((pin_count[entry] == '0) | pin_lost[entry])
                              & ~pin_draining[entry] & ~pin_refetch[entry];
    assign stall_entry[entry] = pin_valid[entry] & pin_lost[entry] & pin_pending[entry];
  end

  always_comb begin
    drain_index = '0;
    for (int entry = PIN_ENTRIES - 1; entry >= 0; entry--) begin
      if (drain_ready[entry]) begin
        drain_index = PIN_W'(entry);
      end
    end
  end

  assign drain_valid = |drain_ready;

  // hold reads while committed tags wait for their line to come back
  assign read_stall = |stall_entry;

endmodule
