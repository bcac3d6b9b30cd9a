// Round-robin arbiter
module iocb_tracker_arbiter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] last_grant;
  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] upper_request;
  logic [WIDTH-1:0] upper_grant;
  logic [WIDTH-1:0] lower_grant;

  // pick the first request above the last grant, else the first of all
  assign upper_request = request & above_last;
  assign upper_grant = upper_request & (~upper_request + 1'b1);
  assign lower_grant = request & (~request + 1'b1);
  assign grant = (|upper_request) ? upper_grant : lower_grant;

  // move the priority past the granted request, a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= '0;
    end else if (advance && |request) begin
      last_grant <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
    end else begin
      above_last <= ~(last_grant | (last_grant - 1'b1));
    end
  end

endmodule
