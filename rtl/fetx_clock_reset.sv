module fetx_clock_reset
  import fetx_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 phy_tx_clk,
  input  logic                 phy_rst_n,
  input  logic                 fab_clk,
  input  logic                 fab_rst_n,
  input  logic                 scan_clk,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic                 enc_active,
  input  logic                 wr_active,
  input  logic                 ref_active,
  input  logic                 cnt_active,
  input  logic [INSTANCES-1:0] lane_enable,
  output logic                 core_root_clk,
  output logic                 enc_clk,
  output logic                 wr_clk,
  output logic                 ref_clk,
  output logic                 cnt_clk,
  output logic                 phy_root_clk,
  output logic                 fab_root_clk,
  output logic [INSTANCES-1:0] lane_clk,
  output logic                 core_reset,
  output logic                 phy_reset,
  output logic                 fab_reset,
  output logic                 core_reset_in_fab,
  output logic                 core_reset_held,
  output logic [INSTANCES-1:0] lane_reset
);

  localparam int SETTLE_CYCLES = 3;

  logic                 core_reset_stage;
  logic [INSTANCES-1:0] lane_enable_phy;
  logic [SETTLE_CYCLES-1:0] lane_settle [INSTANCES];
  logic [INSTANCES-1:0] lane_gate_enable;

  // root scan muxes
  fetx_clock_mux u_core_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .root_clk  (core_root_clk)
  );

  fetx_clock_mux u_phy_mux (
    .clk       (phy_tx_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .root_clk  (phy_root_clk)
  );

  fetx_clock_mux u_fab_mux (
    .clk       (fab_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .root_clk  (fab_root_clk)
  );

  // reset synchronizers
  fetx_reset_sync u_core_reset (
    .clk          (core_root_clk),
    .reset_n      (core_rst_n),
    .test_mode    (test_mode),
    .reset        (core_reset),
    .second_stage (core_reset_stage)
  );

  fetx_reset_sync u_phy_reset (
    .clk          (phy_root_clk),
    .reset_n      (phy_rst_n),
    .test_mode    (test_mode),
    .reset        (phy_reset),
    .second_stage ()
  );

  fetx_reset_sync u_fab_reset (
    .clk          (fab_root_clk),
    .reset_n      (fab_rst_n),
    .test_mode    (test_mode),
    .reset        (fab_reset),
    .second_stage ()
  );

  // core in reset, seen from the fabric
  // Both edges of the flag pass a plain synchronizer, so every slave register
  // takes it at the same fab_clk edge. It leaves the core synchronizer's second
  // stage rather than the test bypass, a register that sets without core_clk.
  fetx_sync u_core_reset_in_fab_sync (
    .clk (fab_root_clk),
    .d   (core_reset_stage),
    .q   (core_reset_in_fab)
  );

  assign core_reset_held = core_reset_stage;

  // core branch gates
  fetx_clock_gate u_enc_gate (
    .clk       (core_root_clk),
    .enable    (enc_active || core_reset),
    .scan_en   (scan_en),
    .gated_clk (enc_clk)
  );

  fetx_clock_gate u_wr_gate (
    .clk       (core_root_clk),
    .enable    (wr_active || core_reset),
    .scan_en   (scan_en),
    .gated_clk (wr_clk)
  );

  fetx_clock_gate u_ref_gate (
    .clk       (core_root_clk),
    .enable    (ref_active || core_reset),
    .scan_en   (scan_en),
    .gated_clk (ref_clk)
  );

  fetx_clock_gate u_cnt_gate (
    .clk       (core_root_clk),
    .enable    (cnt_active || core_reset),
    .scan_en   (scan_en),
    .gated_clk (cnt_clk)
  );

  // lane enables
  fetx_sync #(
    .WIDTH (INSTANCES)
  ) u_lane_enable_sync (
    .clk (phy_root_clk),
    .d   (lane_enable),
    .q   (lane_enable_phy)
  );

  // A lane leaves reset two edges after its gate opens. On disable the
  // gate stays open for three more edges, so the lane registers take the
  // reset and the forwarded clock samples valid low before it stops.
  always_ff @(posedge phy_root_clk) begin
    for (int lane = 0; lane < INSTANCES; lane++) begin
      if (phy_reset) begin
        lane_settle[lane] <= '0;
        lane_reset[lane] <= 1'b1;
      end else begin
        lane_settle[lane] <= {lane_settle[lane][SETTLE_CYCLES-2:0], lane_enable_phy[lane]};
        lane_reset[lane] <= !(lane_enable_phy[lane] && lane_settle[lane][0]);
      end
    end
  end

  for (genvar lane = 0; lane < INSTANCES; lane++) begin : g_lane
    assign lane_gate_enable[lane] = lane_enable_phy[lane] || lane_settle[lane][SETTLE_CYCLES-1] || phy_reset;

    fetx_clock_gate u_lane_gate (
      .clk       (phy_root_clk),
      .enable    (lane_gate_enable[lane]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk[lane])
    );
  end

endmodule
