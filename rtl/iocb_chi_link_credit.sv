// Link transmit credit counter
module iocb_chi_link_credit (
  input  logic clk,
  input  logic rst_n,
  input  logic lcrdv,
  input  logic take,
  output logic available
);

  logic       lcrdv_q;
  logic [3:0] count;
  logic [3:0] count_next;

  assign count_next = count + {3'd0, lcrdv_q} - {3'd0, take};

  // register the returned credit at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lcrdv_q <= 1'b0;
      count <= 4'd0;
      available <= 1'b0;
    end else begin
      lcrdv_q <= lcrdv;
      count <= count_next;
      available <= count_next != 4'd0;
    end
  end

endmodule
