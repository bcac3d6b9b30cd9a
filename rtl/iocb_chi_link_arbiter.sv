// Link round-robin arbiter
module iocb_chi_link_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] request,
  input  logic       enable,
  output logic [2:0] grant
);

  logic [2:0] last;
  logic [2:0] winner;

  // rotate the priority past the last winner
  assign winner[0] = request[0] & (last[2] | (last[1] & ~request[2]) | (last[0] & ~request[1] & ~request[2]));
  assign winner[1] = request[1] & (last[0] | (last[2] & ~request[0]) | (last[1] & ~request[2] & ~request[0]));
  assign winner[2] = request[2] & (last[1] | (last[0] & ~request[1]) | (last[2] & ~request[0] & ~request[1]));

  assign grant = enable ? winner : 3'b000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 3'b100;
    end else if (|grant) begin
      last <= grant;
    end
  end

endmodule
