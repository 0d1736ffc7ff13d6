module fetx_am_gap (
  input  logic        clk,
  input  logic        reset,
  input  logic [17:0] am_period,
  input  logic [7:0]  am_length,
  output logic        gap
);

  logic [17:0] count;
  logic [18:0] count_plus_one;
  logic        period_end;

  // a period of 0 acts as 1, and a period cut below the count ends at once
  assign count_plus_one = {1'b0, count} + 19'd1;
  assign period_end = count_plus_one >= {1'b0, am_period};

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      gap <= 1'b0;
    end else begin
      if (period_end) begin
        count <= '0;
      end else begin
        count <= count_plus_one[17:0];
      end
      gap <= count < {10'd0, am_length};
    end
  end

endmodule
