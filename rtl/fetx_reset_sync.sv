module fetx_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset,
  output logic second_stage
);

  logic first_released;
  logic second_held;
  logic reset_port;
  logic functional;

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

  assign second_stage = second_held;

  // test bypass from kit cells, so that case analysis on test_mode cuts the
  // port's path in functional mode
  INVx1_ASAP7_75t_R u_port_invert (
    .A (reset_n),
    .Y (reset_port)
  );

  INVx1_ASAP7_75t_R u_mode_invert (
    .A (test_mode),
    .Y (functional)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (reset_port),
    .B1 (functional),
    .B2 (second_held),
    .Y  (reset)
  );

endmodule
