module fetx_encoder_rotate #(
  parameter int AMOUNT_BITS = 6,
  parameter bit LEFT = 1'b0
) (
  input  logic [511:0]           data,
  input  logic [AMOUNT_BITS-1:0] amount,
  output logic [511:0]           rotated
);

  // right: byte q of the result is byte q + amount of data, modulo 64
  // left: byte q of the result is byte q - amount of data, modulo 64
  logic [511:0] level [AMOUNT_BITS+1];

  assign level[0] = data;

  for (genvar b = 0; b < AMOUNT_BITS; b++) begin : g_level
    localparam int Bits = 8 << b;
    logic [511:0] turned;

    if (LEFT) begin : g_left
      assign turned = {level[b][511-Bits:0], level[b][511:512-Bits]};
    end else begin : g_right
      assign turned = {level[b][Bits-1:0], level[b][511:Bits]};
    end

    assign level[b+1] = amount[b] ? turned : level[b];
  end

  assign rotated = level[AMOUNT_BITS];

endmodule
