// Tag-domain output clamps
module iocb_iso #(
  parameter int AND_WIDTH = 1,
  parameter int OR_WIDTH = 1
) (
  input  logic                 clamp_close,
  input  logic                 test_mode,
  input  logic [AND_WIDTH-1:0] and_in,
  output logic [AND_WIDTH-1:0] and_out,
  input  logic [OR_WIDTH-1:0]  or_in,
  output logic [OR_WIDTH-1:0]  or_out
);

  logic clamp_active;
  logic clamp_open;

  // keep the clamps open in test so that the tag chains shift out
  assign clamp_active = clamp_close & ~test_mode;
  assign clamp_open = ~clamp_active;

  iocb_clamp_and #(.WIDTH(AND_WIDTH)) u_and (
    .d   (and_in),
    .open(clamp_open),
    .q   (and_out)
  );

  iocb_clamp_or #(.WIDTH(OR_WIDTH)) u_or (
    .d    (or_in),
    .close(clamp_active),
    .q    (or_out)
  );

endmodule
