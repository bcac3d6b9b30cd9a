// Partial-write merge
module iocb_merge
  import iocb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              merge_valid,
  input  logic [DATA_W-1:0] merge_fetch,
  input  logic [DATA_W-1:0] merge_data,
  input  logic [STRB_W-1:0] merge_strb,
  output logic              merge_out_valid,
  output logic [DATA_W-1:0] merge_out_data
);

  logic              stage_valid;
  logic [DATA_W-1:0] merged;
  logic [DATA_W-1:0] stage_data;

  // take each strobed byte from the write, the rest from the fetched line
  for (genvar byte_index = 0; byte_index < STRB_W; byte_index++) begin : g_byte
    assign merged[8*byte_index +: 8] = merge_strb[byte_index] ? merge_data[8*byte_index +: 8] : merge_fetch[8*byte_index +: 8];
  end

  // register the merged beat at the edge, then again at the output; the valid bit qualifies the data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      merge_out_valid <= 1'b0;
    end else begin
      stage_valid <= merge_valid;
      merge_out_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= merged;
    merge_out_data <= stage_data;
  end

endmodule
