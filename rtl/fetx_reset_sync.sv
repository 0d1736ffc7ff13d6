module fetx_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic first_released;
  logic second_held;

  // first stage is set and second cleared by the port, so neither needs an inverter
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b0),
    .SETN   (reset_n),
    .RESETN (1'b1),
    .QN     (first_released)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_released),
    .SETN   (1'b1),
    .RESETN (reset_n),
    .QN     (second_held)
  );

  // test bypass
  assign reset = test_mode ? !reset_n : second_held;

endmodule
