// Reset synchronizer
module iocb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n
);

  logic [2:0] stage;

  // release after three clean samples, assert within three cycles
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_n_in};
  end

  assign rst_n = stage[2];

endmodule
