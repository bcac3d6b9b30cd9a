// OR clamp array
module iocb_clamp_or #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] d,
  input  logic             close,
  output logic [WIDTH-1:0] q
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    OR2x2_ASAP7_75t_R u_clamp_or (
      .A(d[bit_index]),
      .B(close),
      .Y(q[bit_index])
    );
  end

endmodule
