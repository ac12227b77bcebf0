// Output clamp of the switched slice domain, one AND2 cell per bit.
module rfc_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] in,
  input  logic             enable_n,
  output logic [WIDTH-1:0] out
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_L u_and (
      .A(in[i]),
      .B(enable_n),
      .Y(out[i])
    );
  end

endmodule
