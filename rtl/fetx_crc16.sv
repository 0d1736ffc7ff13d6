module fetx_crc16 #(
  parameter int BYTES = 8
) (
  input  logic [15:0]        seed,
  input  logic [8*BYTES-1:0] data,
  output logic [15:0]        crc
);

  localparam int INPUTS = 16 + 8 * BYTES;

  // taps of each result bit over {data, seed}, from the serial form with
  // polynomial 0x1021, most significant bit of each byte first
  function automatic logic [15:0][INPUTS-1:0] taps();
    logic [15:0][INPUTS-1:0] state;
    logic [INPUTS-1:0]       feedback;
    for (int i = 0; i < 16; i++)
      state[i] = INPUTS'(1) << i;
    for (int n = 0; n < BYTES; n++) begin
      for (int k = 7; k >= 0; k--) begin
        feedback = state[15] ^ (INPUTS'(1) << (16 + 8 * n + k));
        for (int i = 15; i > 0; i--)
          state[i] = state[i-1];
        state[0] = feedback;
        state[5] = state[5] ^ feedback;
        state[12] = state[12] ^ feedback;
      end
    end
    return state;
  endfunction

  localparam logic [15:0][INPUTS-1:0] TAPS = taps();

  always_comb begin
    for (int i = 0; i < 16; i++)
      crc[i] = ^(TAPS[i] & {data, seed});
  end

endmodule
