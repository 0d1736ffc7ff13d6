module fetx_select
  import fetx_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       reset,

  input  logic                                       emit_valid,
  input  logic [WALK_WIDTH-1:0][1:0]                 emit_type,
  input  logic [WALK_WIDTH-1:0]                      emit_block,
  input  logic [WALK_WIDTH-1:0]                      emit_overhead,
  input  logic [WALK_WIDTH-1:0][CLIENT_BITS-1:0]     emit_client,
  input  logic [1:0]                                 emit_instance,
  input  logic [2:0]                                 emit_split,
  input  logic [WALK_WIDTH-1:0][BLOCK_BITS-1:0]      read_data,
  input  logic [BLOCK_BITS-1:0]                      overhead_data,

  input  logic [INSTANCES-1:0]                       lane_enable,
  input  logic [INSTANCES-1:0]                       lane_running,

  output logic [INSTANCES*WALK_WIDTH-1:0]            lane_wr_valid,
  output logic [INSTANCES*WALK_WIDTH*2-1:0]          lane_wr_type,
  output logic [INSTANCES*WALK_WIDTH*BLOCK_BITS-1:0] lane_wr_data,

  output logic [WALK_WIDTH-1:0]                      out_valid,
  output logic [WALK_WIDTH*CLIENT_BITS-1:0]          out_client
);

  logic [INSTANCES-1:0]                   open;
  logic [WALK_WIDTH-1:0][1:0]             position_instance;
  logic [WALK_WIDTH-1:0][BLOCK_BITS-1:0]  payload;

  assign open = lane_enable & lane_running;

  // Overhead payload replaces the queue read at its position, and a position
  // without a payload block presents zero. The queue reads hold their last
  // blocks, and the crossbar below would otherwise sweep them across every
  // lane input each cycle while the walk passes idle slots.
  always_comb begin
    for (int j = 0; j < WALK_WIDTH; j++) begin
      if (emit_type[j] != TYPE_PAYLOAD)
        payload[j] = '0;
      else if (emit_overhead[j])
        payload[j] = overhead_data;
      else
        payload[j] = read_data[j];
      position_instance[j] = 3'(j) < emit_split ? emit_instance : emit_instance + 2'd1;
    end
  end

  // second select: the first instance takes positions from 0, the second from the split
  always_ff @(posedge clk) begin
    for (int n = 0; n < INSTANCES; n++) begin
      for (int p = 0; p < WALK_WIDTH; p++) begin
        logic                  first;
        logic                  second;
        logic [2:0]            source;
        logic                  valid;
        first = emit_instance == 2'(n) && 3'(p) < emit_split;
        second = emit_instance + 2'd1 == 2'(n) && 4'(p) + 4'(emit_split) < 4'(WALK_WIDTH);
        source = first ? 3'(p) : 3'(p) + emit_split;
        valid = emit_valid && (first || second) && open[n];
        if (reset)
          lane_wr_valid[n*WALK_WIDTH + p] <= 1'b0;
        else
          lane_wr_valid[n*WALK_WIDTH + p] <= valid;
        for (int j = 0; j < WALK_WIDTH; j++) begin
          if (valid && source == 3'(j)) begin
            lane_wr_type[(n*WALK_WIDTH + p)*2 +: 2] <= emit_type[j];
            if (emit_type[j] == TYPE_PAYLOAD)
              lane_wr_data[(n*WALK_WIDTH + p)*BLOCK_BITS +: BLOCK_BITS] <= payload[j];
          end
        end
      end
    end
  end

  // client blocks for the counters
  always_ff @(posedge clk) begin
    for (int j = 0; j < WALK_WIDTH; j++) begin
      if (reset)
        out_valid[j] <= 1'b0;
      else
        out_valid[j] <= emit_valid && emit_block[j] && open[position_instance[j]];
      if (emit_valid && emit_block[j])
        out_client[j*CLIENT_BITS +: CLIENT_BITS] <= emit_client[j];
    end
  end

endmodule
