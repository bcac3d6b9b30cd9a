// Round-robin arbiter
module iocb_tracker_arbiter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] taken,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] upper_request;
  logic [WIDTH-1:0] upper_grant;
  logic [WIDTH-1:0] lower_grant;

  // pick the first request above the last grant, else the first of all
  assign upper_request = request & above_last;
  assign upper_grant = upper_request & (~upper_request + 1'b1);
  assign lower_grant = request & (~request + 1'b1);
  assign grant = (|upper_request) ? upper_grant : lower_grant;

  // Move the priority past the grant that the owner registered as taken,
  // so that no path runs from the arbiter back into its own state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (|taken) begin
      above_last <= ~(taken | (taken - 1'b1));
    end
  end

endmodule
