module fetx_reg_handshake #(
  parameter int REQUEST_BITS = 1,
  parameter int RESPONSE_BITS = 1
) (
  input  logic                     fab_clk,
  input  logic                     fab_reset,
  input  logic                     launch,
  input  logic                     abort,
  input  logic [REQUEST_BITS-1:0]  fab_request,
  output logic                     fab_idle,
  output logic                     fab_done,
  output logic [RESPONSE_BITS-1:0] fab_response,

  input  logic                     core_clk,
  input  logic                     core_reset,
  output logic                     core_request_valid,
  output logic [REQUEST_BITS-1:0]  core_request,
  input  logic                     core_response_valid,
  input  logic [RESPONSE_BITS-1:0] core_response
);

  logic request;
  logic request_in_core;
  logic acknowledge;
  logic acknowledge_in_fab;
  logic busy;
  logic accept;
  logic [RESPONSE_BITS-1:0] response;

  // fabric side
  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (abort || acknowledge_in_fab) begin
      request <= 1'b0;
    end
  end

  fetx_sync u_acknowledge_sync (
    .clk (fab_clk),
    .d   (acknowledge),
    .q   (acknowledge_in_fab)
  );

  // a new request waits until the previous one has returned to zero
  assign fab_idle = !request && !acknowledge_in_fab;
  assign fab_done = request && acknowledge_in_fab;

  // the fabric samples the response only after the acknowledge has crossed
  assign fab_response = response;

  // core side
  fetx_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_in_core)
  );

  assign accept = request_in_core && !acknowledge && !busy;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_request_valid <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      core_request_valid <= accept;

      if (accept) begin
        busy <= 1'b1;
      end else if (core_response_valid) begin
        busy <= 1'b0;
      end

      if (core_response_valid) begin
        acknowledge <= 1'b1;
      end else if (!request_in_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // contents stay stable until the other side has sampled them, so they cross without synchronizers
  always_ff @(posedge core_clk) begin
    if (accept) begin
      core_request <= fab_request;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_response_valid) begin
      response <= core_response;
    end
  end

endmodule
