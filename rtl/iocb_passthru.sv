// Display pass-through
module iocb_passthru (
  input  logic         clk,
  input  logic [287:0] disp_in,
  output logic [287:0] disp_out
);

  logic [287:0] stage1;

  // two stages without reset, since the bus cannot refuse a beat
  always_ff @(posedge clk) begin
    stage1 <= disp_in;
    disp_out <= stage1;
  end

endmodule
