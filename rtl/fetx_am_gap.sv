module fetx_am_gap
  import fetx_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        core_held,
  input  logic [17:0] core_period,
  input  logic [7:0]  core_length,
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  output logic        gap
);

  // settings fetch, core side
  logic        fetch_seen;
  logic        loaded;
  logic        ready;
  logic [17:0] held_period;
  logic [7:0]  held_length;
  logic        held_clk;

  // settings fetch, phy side
  logic        fetch;
  logic        ready_seen;
  logic        core_reset_seen;
  logic [17:0] am_period;
  logic [7:0]  am_length;
  logic        setting_clk;

  // gap counter
  logic [17:0] count;
  logic [18:0] count_plus_one;
  logic        period_end;

  // The phy side fetches the settings over and over while its reset is
  // asserted and keeps the last ones taken from the release on. The held copy
  // loads at the start of a fetch and ready follows a cycle later, so the
  // phy side never samples it while it changes. A core reset drops ready and
  // freezes the held copy for its whole length, which outlasts the phy side's
  // view of ready.
  fetx_sync u_fetch_sync (
    .clk (core_clk),
    .d   (fetch),
    .q   (fetch_seen)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset || !fetch_seen) begin
      loaded <= 1'b0;
      ready <= 1'b0;
    end else begin
      loaded <= 1'b1;
      ready <= loaded;
    end
  end

  // both copies of the settings are clocked only around a fetch
  fetx_clock_gate u_held_gate (
    .clk       (core_clk),
    .enable    (fetch_seen || core_reset),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!core_reset && fetch_seen && !loaded) begin
      held_period <= core_period;
      held_length <= core_length;
    end
  end

  fetx_sync #(
    .WIDTH (2)
  ) u_ready_sync (
    .clk (clk),
    .d   ({ready, core_held}),
    .q   ({ready_seen, core_reset_seen})
  );

  fetx_clock_gate u_setting_gate (
    .clk       (clk),
    .enable    (reset),
    .scan_en   (scan_en),
    .gated_clk (setting_clk)
  );

  always_ff @(posedge clk) begin
    fetch <= reset && !ready_seen;
  end

  // the core registers hold their reset values while the core is in reset
  always_ff @(posedge setting_clk) begin
    if (reset && core_reset_seen) begin
      am_period <= AM_PERIOD_RESET;
      am_length <= AM_LENGTH_RESET;
    end else if (reset && fetch && ready_seen) begin
      am_period <= held_period;
      am_length <= held_length;
    end
  end

  // a period of 0 acts as 1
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
