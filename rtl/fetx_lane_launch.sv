module fetx_lane_launch
  import fetx_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          gap,
  input  logic                          permit,
  input  logic                          fifo_valid,
  output logic                          fifo_ready,
  input  logic [2*BLOCK_BITS-1:0]       fifo_data,
  input  logic [3:0]                    fifo_type,
  output logic                          underrun_seen,
  output logic [LANE_BITS-1:0]          lane_data,
  output logic                          lane_valid,
  output logic                          lane_clk
);

  localparam int LANE_BLOCK_BITS = LANE_BITS / 2;
  localparam logic [LANE_BLOCK_BITS-1:0] FILL_BLOCK = {ERROR_PAYLOAD, 2'b01};

  logic                 permit_seen;
  logic                 started;
  logic [LANE_BITS-1:0] entry_blocks;
  logic [LANE_BITS-1:0] data_out;
  logic                 valid_out;
  logic                 reset_delayed;
  logic                 rise_toggle;
  logic                 fall_toggle;

  function automatic logic [LANE_BLOCK_BITS-1:0] lane_block(
    input logic [1:0]            block_type,
    input logic [BLOCK_BITS-1:0] block
  );
    case (block_type)
      TYPE_PAYLOAD: lane_block = {block[63:0], block[64] ? 2'b01 : 2'b10};
      TYPE_IDLE: lane_block = {IDLE_PAYLOAD, 2'b01};
      default: lane_block = {ERROR_PAYLOAD, 2'b01};
    endcase
  endfunction

  // sync headers and constants
  assign entry_blocks[LANE_BLOCK_BITS-1:0] = lane_block(fifo_type[1:0], fifo_data[BLOCK_BITS-1:0]);
  assign entry_blocks[LANE_BITS-1:LANE_BLOCK_BITS] = lane_block(fifo_type[3:2], fifo_data[2*BLOCK_BITS-1:BLOCK_BITS]);

  // the permit falls with the FIFO clear, and the two reset edges of an
  // enable flush the synchronizer before started can rise
  fetx_sync u_permit_sync (
    .clk (clk),
    .d   (permit),
    .q   (permit_seen)
  );

  assign fifo_ready = !gap && started && fifo_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      started <= 1'b0;
      underrun_seen <= 1'b0;
      valid_out <= 1'b0;
      data_out <= '0;
    end else begin
      if (permit_seen) begin
        started <= 1'b1;
      end
      if (!gap && started && !fifo_valid) begin
        underrun_seen <= 1'b1;
      end
      valid_out <= !gap;
      if (gap) begin
        data_out <= '0;
      end else if (fifo_ready) begin
        data_out <= entry_blocks;
      end else begin
        data_out <= {FILL_BLOCK, FILL_BLOCK};
      end
    end
  end

  // forwarded clock
  // the rising toggle is held one cycle after the data registers, so the
  // receiver still gets an edge that samples valid low
  always_ff @(posedge clk) begin
    reset_delayed <= reset;
    if (reset && reset_delayed) begin
      rise_toggle <= 1'b0;
    end else begin
      rise_toggle <= !rise_toggle;
    end
  end

  // taking the inverse of the rising toggle keeps the output at clk inverted
  always_ff @(negedge clk) begin
    fall_toggle <= !rise_toggle;
  end

  fetx_launch_xor #(
    .WIDTH (LANE_BITS + 1)
  ) u_data_xor (
    .a ({valid_out, data_out}),
    .b ('0),
    .y ({lane_valid, lane_data})
  );

  // the falling toggle makes the forwarded rising edge, so it takes the a input that the data bits use
  fetx_launch_xor u_clock_xor (
    .a (fall_toggle),
    .b (rise_toggle),
    .y (lane_clk)
  );

endmodule
