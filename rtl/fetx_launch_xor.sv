module fetx_launch_xor #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] y
);

  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    XOR2x2_ASAP7_75t_R u_cell (
      .A (a[index]),
      .B (b[index]),
      .Y (y[index])
    );
  end

endmodule
