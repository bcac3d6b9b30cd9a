// Link receive credit grant
module iocb_chi_link_grant #(
  parameter int CREDITS = 15
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] consume,
  output logic lcrdv
);

  logic [3:0] owed;
  logic       pulse;

  assign pulse = owed != 4'd0;

  // grant the initial credits, then return one per flit consumed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 4'(CREDITS);
      lcrdv <= 1'b0;
    end else begin
      owed <= owed - {3'd0, pulse} + {2'd0, consume};
      lcrdv <= pulse;
    end
  end

endmodule
