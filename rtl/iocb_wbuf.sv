// Write buffer
module iocb_wbuf
  import iocb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // slot allocation and release
  output logic                  alloc_valid,
  output logic [SLOT_W-1:0]     alloc_slot,
  input  logic                  alloc_take,
  input  logic                  free_valid,
  input  logic [SLOT_W-1:0]     free_slot,

  // beat writes from the AXI slave
  input  logic                  wr_valid,
  input  logic [SLOT_W-1:0]     wr_slot,
  input  logic                  wr_beat,
  input  logic [DATA_W-1:0]     wr_data,
  input  logic [STRB_W-1:0]     wr_strb,

  // beat reads, data two cycles after acceptance
  input  logic                  rd_valid,
  output logic                  rd_ready,
  input  logic [SLOT_W-1:0]     rd_slot,
  input  logic                  rd_beat,
  output logic [DATA_W-1:0]     rd_data,
  output logic [STRB_W-1:0]     rd_strb,

  // march BIST of data0, data1 and mask
  input  logic                  bist_active,
  input  logic [2:0]            bist_select,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_write,
  input  logic                  bist_read,
  input  logic                  bist_pattern,
  input  logic                  bist_clear,
  output logic [2:0]            bist_fail
);

  // free list
  logic [WBUF_SLOTS-1:0] free_mask;
  logic [WBUF_SLOTS-1:0] take_onehot;
  logic [WBUF_SLOTS-1:0] release_onehot;
  logic [WBUF_SLOTS-1:0] search_mask;
  logic [7:0]            group_any;
  logic [2:0]            group_first [8];
  logic [2:0]            search_group;
  logic                  alloc_valid_q;
  logic [SLOT_W-1:0]     alloc_slot_q;

  // slot of the last beat write
  logic                  last_valid;
  logic [SLOT_W-1:0]     last_slot;
  logic                  wr_first;

  // beat write held back by a read
  logic                  hold_valid;
  logic                  hold_beat;
  logic [SLOT_W-1:0]     hold_slot;
  logic [DATA_W-1:0]     hold_data;
  logic                  hold_load;
  logic                  new_write;

  // macro ports
  logic                  write0;
  logic                  write1;
  logic                  read_go;
  logic                  read0;
  logic                  read1;
  logic                  data0_ce;
  logic                  data1_ce;
  logic [SLOT_W-1:0]     data0_addr;
  logic [SLOT_W-1:0]     data1_addr;
  logic [DATA_W-1:0]     data0_wdata;
  logic [DATA_W-1:0]     data1_wdata;
  logic [DATA_W-1:0]     data0_rdata;
  logic [DATA_W-1:0]     data1_rdata;
  logic [63:0]           mask_wdata;
  logic [63:0]           mask_wmask;
  logic [63:0]           mask_rdata;

  // read pipeline
  logic                  read0_q;
  logic                  read1_q;
  logic [DATA_W-1:0]     rd_data_q;
  logic [STRB_W-1:0]     rd_strb_q;

  function automatic logic [2:0] first_of_eight(input logic [7:0] bits);
    first_of_eight = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        first_of_eight = 3'(i);
      end
    end
  endfunction

  // find the lowest free slot, leaving out the one taken now
  assign take_onehot = alloc_take ? (WBUF_SLOTS'(1) << alloc_slot_q) : '0;
  assign release_onehot = free_valid ? (WBUF_SLOTS'(1) << free_slot) : '0;
  assign search_mask = free_mask & ~take_onehot;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |search_mask[8*g +: 8];
      group_first[g] = first_of_eight(search_mask[8*g +: 8]);
    end
  end

  assign search_group = first_of_eight(group_any);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_mask <= '1;
      alloc_valid_q <= 1'b0;
    end else begin
      free_mask <= search_mask | release_onehot;
      alloc_valid_q <= |group_any;
    end
  end

  always_ff @(posedge clk) begin
    alloc_slot_q <= {search_group, group_first[search_group]};
  end

  assign alloc_valid = alloc_valid_q;
  assign alloc_slot = alloc_slot_q;

  // A line's beats arrive one after the other in its own slot, so a beat opens a line when
  // its slot differs from the last one written. The last slot is forgotten when it is
  // freed, because the next line can be given the same slot.
  assign wr_first = ~last_valid | (wr_slot != last_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (wr_valid) begin
      last_valid <= 1'b1;
    end else if (free_valid && free_slot == last_slot) begin
      last_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      last_slot <= wr_slot;
    end
  end

  // Give reads the macro and hold back a beat write that meets one, so that a full-rate
  // read stream never has to fall into step with the write stream. The held beat is
  // written in the next cycle, when a read of its macro waits. The ready then comes from
  // flops alone, and no read ever meets a held beat.
  assign rd_ready = ~(hold_valid & (hold_beat == rd_beat));
  assign read_go = rd_valid & rd_ready;
  assign read0 = read_go & ~rd_beat;
  assign read1 = read_go & rd_beat;

  // write the held beat, and the new one if its macro is free
  assign new_write = wr_valid & ~(hold_valid & (hold_beat == wr_beat)) & ~(read_go & (rd_beat == wr_beat));
  assign hold_load = wr_valid & ~new_write;

  assign write0 = (hold_valid & ~hold_beat) | (new_write & ~wr_beat);
  assign write1 = (hold_valid & hold_beat) | (new_write & wr_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_load;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_beat <= wr_beat;
      hold_slot <= wr_slot;
      hold_data <= wr_data;
    end
  end

  assign data0_ce = write0 | read0;
  assign data1_ce = write1 | read1;
  assign data0_addr = write0 ? ((hold_valid & ~hold_beat) ? hold_slot : wr_slot) : rd_slot;
  assign data1_addr = write1 ? ((hold_valid & hold_beat) ? hold_slot : wr_slot) : rd_slot;
  assign data0_wdata = (hold_valid & ~hold_beat) ? hold_data : wr_data;
  assign data1_wdata = (hold_valid & hold_beat) ? hold_data : wr_data;

  iocb_sram_64x256 u_data0 (
    .clk         (clk),
    .ce          (data0_ce),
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
    .ce          (data1_ce),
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

  // Keep the strobes of beat 0 in bits 31:0 and beat 1 in bits 63:32. The first beat of a
  // line writes the whole row, with no strobes for the other beat, so a beat that never
  // comes reads back with no strobes.
  assign mask_wdata = wr_beat ? {wr_strb, {STRB_W{1'b0}}} : {{STRB_W{1'b0}}, wr_strb};
  assign mask_wmask = wr_first ? {2*STRB_W{1'b1}}
                               : (wr_beat ? {{STRB_W{1'b1}}, {STRB_W{1'b0}}} : {{STRB_W{1'b0}}, {STRB_W{1'b1}}});

  iocb_rf_64x64 u_mask (
    .clk         (clk),
    .we          (wr_valid),
    .waddr       (wr_slot),
    .wdata       (mask_wdata),
    .wmask       (mask_wmask),
    .re          (read_go),
    .raddr       (rd_slot),
    .rdata       (mask_rdata),
    .bist_enable (bist_active & bist_select[2]),
    .bist_addr   (bist_addr),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_pattern(bist_pattern),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[2])
  );

  // register the read beat in the cycle after the macro read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read0_q <= 1'b0;
      read1_q <= 1'b0;
    end else begin
      read0_q <= read0;
      read1_q <= read1;
    end
  end

  // An idle macro drives unknown data, so each output is gated by its own read flag.
  always_ff @(posedge clk) begin
    rd_data_q <= (data0_rdata & {DATA_W{read0_q}}) | (data1_rdata & {DATA_W{read1_q}});
    rd_strb_q <= (mask_rdata[STRB_W-1:0] & {STRB_W{read0_q}}) | (mask_rdata[2*STRB_W-1:STRB_W] & {STRB_W{read1_q}});
  end

  assign rd_data = rd_data_q;
  assign rd_strb = rd_strb_q;

endmodule
