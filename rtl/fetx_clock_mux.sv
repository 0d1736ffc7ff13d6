module fetx_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic root_clk
);

  logic functional_mode;

  assign functional_mode = !test_mode;

  // the kit has no clock mux, so an and-or cell does the job
  AO22x2_ASAP7_75t_SL u_cell (
    .A1 (clk),
    .A2 (functional_mode),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (root_clk)
  );

endmodule
