module fetx_encoder_format
  import fetx_pkg::*;
(
  input  logic                  term,
  input  logic                  idle,
  input  logic                  start,
  input  logic                  error,
  input  logic [2:0]            term_bytes,
  input  logic [63:0]           data,
  output logic [BLOCK_BITS-1:0] block
);

  logic [7:0]  term_type;
  logic [63:0] term_payload;

  always_comb begin
    case (term_bytes)
      3'd0:    term_type = 8'h87;
      3'd1:    term_type = 8'h99;
      3'd2:    term_type = 8'hAA;
      3'd3:    term_type = 8'hB4;
      3'd4:    term_type = 8'hCC;
      3'd5:    term_type = 8'hD2;
      3'd6:    term_type = 8'hE1;
      default: term_type = 8'hFF;
    endcase
  end

  // frame bytes move up by one behind the type byte, idle codes are zero
  always_comb begin
    term_payload = {data[55:0], term_type};
    for (int n = 1; n < 8; n++) begin
      if (3'(n) > term_bytes) begin
        term_payload[8*n +: 8] = 8'h00;
      end
    end
  end

  always_comb begin
    if (error) begin
      block = {1'b1, ERROR_PAYLOAD};
    end else if (start) begin
      block = {1'b1, START_PAYLOAD};
    end else if (idle) begin
      block = {1'b1, IDLE_PAYLOAD};
    end else if (term) begin
      block = {1'b1, term_payload};
    end else begin
      block = {1'b0, data};
    end
  end

endmodule
