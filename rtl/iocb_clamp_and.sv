// AND clamp array
module iocb_clamp_and #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] d,
  input  logic             open,
  output logic [WIDTH-1:0] q
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    AND2x2_ASAP7_75t_R u_clamp_and (
      .A(d[bit_index]),
      .B(open),
      .Y(q[bit_index])
    );
  end

endmodule
