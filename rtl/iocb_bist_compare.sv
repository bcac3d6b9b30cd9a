// BIST read comparator
module iocb_bist_compare #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             read,
  input  logic             pattern,
  input  logic             clear,
  input  logic [WIDTH-1:0] rdata,
  output logic             fail
);

  logic read_q;
  logic pattern_q;
  logic mismatch;

  // align the expected word with the read data
  always_ff @(posedge clk) begin
    read_q <= enable & read;
    pattern_q <= pattern;
  end

  assign mismatch = read_q & (rdata != {WIDTH{pattern_q}});

  // hold a miss until cleared
  always_ff @(posedge clk) begin
    if (clear) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
