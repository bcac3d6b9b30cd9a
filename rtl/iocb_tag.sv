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

  localparam int PIN_ENTRIES = 6;
  localparam int PIN_W = 3;

  // edge registers
  logic                            local_rst_n;
  logic [4:0]                      bist_enable;
  logic [7:0]                      bist_addr_in;
  logic                            bist_write_in;
  logic                            bist_read_in;
  logic                            bist_pattern_in;
  logic                            bist_clear_in;

  // macro ports
  logic                            dir_ce;
  logic                            dir_we;
  logic [7:0]                      dir_addr;
  logic [127:0]                    dir_wdata;
  logic [127:0]                    dir_rdata;
  logic [3:0]                      way_ce;
  logic [3:0]                      way_we;
  logic [7:0]                      way_addr;
  logic [63:0]                     way_wdata;
  logic [3:0][63:0]                way_rdata;

  // lookup pipeline and control
  logic                            lookup_busy;
  logic                            mnt_valid;
  logic [7:0]                      mnt_set;
  logic [23:0]                     mnt_tag;
  logic                            mnt_go;
  logic                            mnt_p2_valid;
  logic [7:0]                      mnt_p2_set;
  logic                            mnt_p3_valid;
  logic [7:0]                      mnt_p3_set;
  logic                            write_valid;
  logic [7:0]                      write_set;
  logic [127:0]                    write_row;
  logic [3:0]                      write_way;
  logic [63:0]                     write_word;
  logic                            lw_kill;
  logic [7:0]                      lw_kill_set;
  logic [63:0]                     macro_word;
  logic                            mnt_p2_pick_way;
  logic                            mnt_p2_pick_dirty;
  logic [1:0]                      mnt_p2_way;
  logic [3:0][1:0]                 macro_states;
  logic [3:0][23:0]                macro_tags;
  logic [3:0]                      macro_tag_equal;
  logic [3:0]                      macro_hit;
  logic [1:0]                      macro_pointer;

  // fill table
  logic [FILL_ENTRIES-1:0]         fill_busy;
  logic [FILL_ENTRIES-1:0]         fill_target;
  logic [FILL_ENTRIES-1:0][31:0]   fill_tline;
  logic [FILL_ENTRIES-1:0][1:0]    fill_way;
  logic [FILL_ENTRIES-1:0]         fill_wb;
  logic [FILL_ENTRIES-1:0][63:0]   fill_data;
  logic                            fill_any_free;
  logic [2:0]                      fill_free_index;
  logic [FILL_ENTRIES-1:0]         fill_wake;
  logic                            wake_any;
  logic                            fill_new_valid;
  logic [31:0]                     fill_new_tline;
  logic [1:0]                      fill_new_way;
  logic                            fill_new_unique;

  // pins
  logic [PIN_ENTRIES-1:0]          pin_valid;
  logic [PIN_ENTRIES-1:0][31:0]    pin_tline;
  logic [PIN_ENTRIES-1:0][1:0]     pin_way;
  logic [PIN_ENTRIES-1:0][63:0]    pin_tags;
  logic [PIN_ENTRIES-1:0][15:0]    pin_mask;
  logic [PIN_ENTRIES-1:0]          pin_pending;
  logic                            pin_any_free;
  logic                            read_stall;
  logic                            pin_drain_valid;
  logic [PIN_W-1:0]                pin_drain_index;
  logic                            pin_freed;
  logic                            pin_empty;
  logic                            commit_busy;
  logic                            pin_inc_valid;
  logic [PIN_ENTRIES-1:0]          pin_inc_hit;
  logic                            pin_new_valid;
  logic [31:0]                     pin_new_tline;
  logic [1:0]                      pin_new_way;
  logic                            pin_undo;
  logic                            drain_take;
  logic                            drain_done;
  logic [PIN_ENTRIES-1:0]          drain_hit;
  logic                            drain_clear;
  logic                            drain_refetch;
  logic                            lost_done;
  logic [PIN_ENTRIES-1:0]          lost_hit;
  logic                            lost_clear;
  logic                            install_done;
  logic [PIN_ENTRIES-1:0]          install_hit;
  logic                            install_held;
  logic                            merge_commit_valid;

  // register the reset and the BIST controls at the edge
  // The reset and the BIST enable fan out too widely to follow an input budget of 0.364 ns. The
  // BIST accesses therefore reach these memories a cycle after the controller issues them.
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      bist_enable <= '0;
      bist_write_in <= 1'b0;
      bist_read_in <= 1'b0;
    end else begin
      bist_enable <= {5{bist_active}} & bist_select;
      bist_write_in <= bist_write;
      bist_read_in <= bist_read;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_in <= bist_addr;
    bist_pattern_in <= bist_pattern;
    bist_clear_in <= bist_clear;
  end

  // tag macros
  iocb_sram_256x64 u_way0 (
    .clk         (clk),
    .ce          (way_ce[0]),
    .we          (way_we[0]),
    .addr        (way_addr),
    .wdata       (way_wdata),
    .rdata       (way_rdata[0]),
    .bist_enable (bist_enable[0]),
    .bist_addr   (bist_addr_in),
    .bist_write  (bist_write_in),
    .bist_read   (bist_read_in),
    .bist_pattern(bist_pattern_in),
    .bist_clear  (bist_clear_in),
    .bist_fail   (bist_fail[0])
  );

  iocb_sram_256x64 u_way1 (
    .clk         (clk),
    .ce          (way_ce[1]),
    .we          (way_we[1]),
    .addr        (way_addr),
    .wdata       (way_wdata),
    .rdata       (way_rdata[1]),
    .bist_enable (bist_enable[1]),
    .bist_addr   (bist_addr_in),
    .bist_write  (bist_write_in),
    .bist_read   (bist_read_in),
    .bist_pattern(bist_pattern_in),
    .bist_clear  (bist_clear_in),
    .bist_fail   (bist_fail[1])
  );

  iocb_sram_256x64 u_way2 (
    .clk         (clk),
    .ce          (way_ce[2]),
    .we          (way_we[2]),
    .addr        (way_addr),
    .wdata       (way_wdata),
    .rdata       (way_rdata[2]),
    .bist_enable (bist_enable[2]),
    .bist_addr   (bist_addr_in),
    .bist_write  (bist_write_in),
    .bist_read   (bist_read_in),
    .bist_pattern(bist_pattern_in),
    .bist_clear  (bist_clear_in),
    .bist_fail   (bist_fail[2])
  );

  iocb_sram_256x64 u_way3 (
    .clk         (clk),
    .ce          (way_ce[3]),
    .we          (way_we[3]),
    .addr        (way_addr),
    .wdata       (way_wdata),
    .rdata       (way_rdata[3]),
    .bist_enable (bist_enable[3]),
    .bist_addr   (bist_addr_in),
    .bist_write  (bist_write_in),
    .bist_read   (bist_read_in),
    .bist_pattern(bist_pattern_in),
    .bist_clear  (bist_clear_in),
    .bist_fail   (bist_fail[3])
  );

  iocb_sram_256x128 u_dir (
    .clk         (clk),
    .ce          (dir_ce),
    .we          (dir_we),
    .addr        (dir_addr),
    .wdata       (dir_wdata),
    .rdata       (dir_rdata),
    .bist_enable (bist_enable[4]),
    .bist_addr   (bist_addr_in),
    .bist_write  (bist_write_in),
    .bist_read   (bist_read_in),
    .bist_pattern(bist_pattern_in),
    .bist_clear  (bist_clear_in),
    .bist_fail   (bist_fail[4])
  );

  // lookup pipeline
  iocb_tag_lookup #(
    .PIN_ENTRIES(PIN_ENTRIES)
  ) u_lookup (
    .clk             (clk),
    .rst_n           (local_rst_n),
    .enable          (dir_init_done),
    .rd_lookup_valid (rd_lookup_valid),
    .rd_lookup_ready (rd_lookup_ready),
    .rd_lookup_slot  (rd_lookup_slot),
    .rd_lookup_line  (rd_lookup_line),
    .rd_lookup_devtag(rd_lookup_devtag),
    .rd_lookup_check (rd_lookup_check),
    .rd_result_valid (rd_result_valid),
    .rd_result_slot  (rd_result_slot),
    .rd_result_hit   (rd_result_hit),
    .rd_result_tags  (rd_result_tags),
    .rd_result_fail  (rd_result_fail),
    .wr_lookup_valid (wr_lookup_valid),
    .wr_lookup_ready (wr_lookup_ready),
    .wr_lookup_entry (wr_lookup_entry),
    .wr_lookup_line  (wr_lookup_line),
    .wr_lookup_devtag(wr_lookup_devtag),
    .wr_lookup_check (wr_lookup_check),
    .wr_lookup_update(wr_lookup_update),
    .wr_lookup_gmask (wr_lookup_gmask),
    .wr_result_valid (wr_result_valid),
    .wr_result_entry (wr_result_entry),
    .wr_result_pass  (wr_result_pass),
    .dir_ce          (dir_ce),
    .dir_we          (dir_we),
    .dir_addr        (dir_addr),
    .dir_wdata       (dir_wdata),
    .dir_rdata       (dir_rdata),
    .way_ce          (way_ce),
    .way_we          (way_we),
    .way_addr        (way_addr),
    .way_wdata       (way_wdata),
    .way_rdata       (way_rdata),
    .mnt_valid       (mnt_valid),
    .mnt_set         (mnt_set),
    .mnt_tag         (mnt_tag),
    .mnt_go          (mnt_go),
    .mnt_p2_valid    (mnt_p2_valid),
    .mnt_p2_set      (mnt_p2_set),
    .mnt_p2_pick_way (mnt_p2_pick_way),
    .mnt_p2_pick_dirty(mnt_p2_pick_dirty),
    .mnt_p2_way      (mnt_p2_way),
    .mnt_p3_valid    (mnt_p3_valid),
    .mnt_p3_set      (mnt_p3_set),
    .write_valid     (write_valid),
    .write_set       (write_set),
    .write_row       (write_row),
    .write_way       (write_way),
    .write_word      (write_word),
    .lw_kill         (lw_kill),
    .lw_kill_set     (lw_kill_set),
    .macro_word      (macro_word),
    .macro_states    (macro_states),
    .macro_tags      (macro_tags),
    .macro_tag_equal (macro_tag_equal),
    .macro_hit       (macro_hit),
    .macro_pointer   (macro_pointer),
    .pin_valid       (pin_valid),
    .pin_tline       (pin_tline),
    .pin_way         (pin_way),
    .pin_tags        (pin_tags),
    .pin_mask        (pin_mask),
    .pin_any_free    (pin_any_free),
    .read_stall      (read_stall),
    .pin_inc_valid   (pin_inc_valid),
    .pin_inc_hit     (pin_inc_hit),
    .pin_new_valid   (pin_new_valid),
    .pin_new_tline   (pin_new_tline),
    .pin_new_way     (pin_new_way),
    .pin_undo        (pin_undo),
    .fill_busy       (fill_busy),
    .fill_target     (fill_target),
    .fill_tline      (fill_tline),
    .fill_way        (fill_way),
    .fill_wb         (fill_wb),
    .fill_data       (fill_data),
    .fill_any_free   (fill_any_free),
    .fill_free_index (fill_free_index),
    .fill_wake       (fill_wake),
    .wake_any        (wake_any),
    .fill_new_valid  (fill_new_valid),
    .fill_new_tline  (fill_new_tline),
    .fill_new_way    (fill_new_way),
    .fill_new_unique (fill_new_unique),
    .busy            (lookup_busy)
  );

  // fills, write-backs, snoops, flush and directory initialisation
  iocb_tag_ctrl #(
    .PIN_ENTRIES(PIN_ENTRIES),
    .PIN_W      (PIN_W)
  ) u_ctrl (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .flush_req      (flush_req),
    .flush_done     (flush_done),
    .idle           (idle),
    .dir_init_done  (dir_init_done),
    .lookup_busy    (lookup_busy),
    .treq_valid     (treq_valid),
    .treq_ready     (treq_ready),
    .treq_opcode    (treq_opcode),
    .treq_txnid     (treq_txnid),
    .treq_tline     (treq_tline),
    .trsp_valid     (trsp_valid),
    .trsp_txnid     (trsp_txnid),
    .tfill_valid    (tfill_valid),
    .tfill_txnid    (tfill_txnid),
    .tfill_state    (tfill_state),
    .tfill_data     (tfill_data),
    .tdat_valid     (tdat_valid),
    .tdat_ready     (tdat_ready),
    .tdat_opcode    (tdat_opcode),
    .tdat_txnid     (tdat_txnid),
    .tdat_data      (tdat_data),
    .tsnp_valid     (tsnp_valid),
    .tsnp_ready     (tsnp_ready),
    .tsnp_txnid     (tsnp_txnid),
    .tsnp_tline     (tsnp_tline),
    .tsnp_resp_valid(tsnp_resp_valid),
    .tsnp_resp_ready(tsnp_resp_ready),
    .tsnp_resp_txnid(tsnp_resp_txnid),
    .mnt_valid      (mnt_valid),
    .mnt_set        (mnt_set),
    .mnt_tag        (mnt_tag),
    .mnt_go         (mnt_go),
    .mnt_p2_valid   (mnt_p2_valid),
    .mnt_p2_set     (mnt_p2_set),
    .mnt_p2_pick_way(mnt_p2_pick_way),
    .mnt_p2_pick_dirty(mnt_p2_pick_dirty),
    .mnt_p2_way     (mnt_p2_way),
    .mnt_p3_valid   (mnt_p3_valid),
    .mnt_p3_set     (mnt_p3_set),
    .write_valid    (write_valid),
    .write_set      (write_set),
    .write_row      (write_row),
    .write_way      (write_way),
    .write_word     (write_word),
    .lw_kill        (lw_kill),
    .lw_kill_set    (lw_kill_set),
    .macro_word     (macro_word),
    .macro_states   (macro_states),
    .macro_tags     (macro_tags),
    .macro_tag_equal(macro_tag_equal),
    .macro_hit      (macro_hit),
    .macro_pointer  (macro_pointer),
    .fill_busy      (fill_busy),
    .fill_target    (fill_target),
    .fill_tline     (fill_tline),
    .fill_way       (fill_way),
    .fill_wb        (fill_wb),
    .fill_data      (fill_data),
    .fill_any_free  (fill_any_free),
    .fill_free_index(fill_free_index),
    .fill_wake      (fill_wake),
    .wake_any       (wake_any),
    .fill_new_valid (fill_new_valid),
    .fill_new_tline (fill_new_tline),
    .fill_new_way   (fill_new_way),
    .fill_new_unique(fill_new_unique),
    .pin_valid      (pin_valid),
    .pin_tline      (pin_tline),
    .pin_way        (pin_way),
    .pin_tags       (pin_tags),
    .pin_mask       (pin_mask),
    .pin_pending    (pin_pending),
    .pin_drain_valid(pin_drain_valid),
    .pin_drain_index(pin_drain_index),
    .pin_freed      (pin_freed),
    .pin_empty      (pin_empty),
    .commit_busy    (commit_busy),
    .drain_take     (drain_take),
    .drain_done     (drain_done),
    .drain_hit      (drain_hit),
    .drain_clear    (drain_clear),
    .drain_refetch  (drain_refetch),
    .lost_done      (lost_done),
    .lost_hit       (lost_hit),
    .lost_clear     (lost_clear),
    .install_done   (install_done),
    .install_hit    (install_hit),
    .install_held   (install_held)
  );

  // commit tags with the second beat of a merge that updates them
  assign merge_commit_valid = merge_valid & merge_beat & (merge_tmask != '0);

  // pins and write-side registers
  iocb_tag_pin #(
    .PIN_ENTRIES(PIN_ENTRIES),
    .PIN_W      (PIN_W)
  ) u_pin (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .commit_valid      (commit_valid),
    .commit_ready      (commit_ready),
    .commit_line       (commit_line),
    .commit_tags       (commit_tags),
    .commit_tmask      (commit_tmask),
    .merge_commit_valid(merge_commit_valid),
    .merge_commit_line (merge_line),
    .merge_commit_tags (merge_tags),
    .merge_commit_tmask(merge_tmask),
    .inc_valid         (pin_inc_valid),
    .inc_hit           (pin_inc_hit),
    .new_valid         (pin_new_valid),
    .new_tline         (pin_new_tline),
    .new_way           (pin_new_way),
    .undo              (pin_undo),
    .drain_take        (drain_take),
    .drain_done        (drain_done),
    .drain_hit         (drain_hit),
    .drain_clear       (drain_clear),
    .drain_refetch     (drain_refetch),
    .lost_done         (lost_done),
    .lost_hit          (lost_hit),
    .lost_clear        (lost_clear),
    .install_done      (install_done),
    .install_hit       (install_hit),
    .install_held      (install_held),
    .pin_valid         (pin_valid),
    .pin_tline         (pin_tline),
    .pin_way           (pin_way),
    .pin_tags          (pin_tags),
    .pin_mask          (pin_mask),
    .pin_pending       (pin_pending),
    .any_free          (pin_any_free),
    .read_stall        (read_stall),
    .drain_valid       (pin_drain_valid),
    .drain_index       (pin_drain_index),
    .freed             (pin_freed),
    .empty             (pin_empty),
    .commit_busy       (commit_busy)
  );

  // merge engine
  iocb_merge u_merge (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .merge_valid    (merge_valid),
    .merge_fetch    (merge_fetch),
    .merge_data     (merge_data),
    .merge_strb     (merge_strb),
    .merge_out_valid(merge_out_valid),
    .merge_out_data (merge_out_data)
  );

  // the flow stitches the scan chains
  assign scan_out = '0;

endmodule
