module fetx_counters
  import fetx_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              cnt_clk,
  input  logic                              reset,
  input  logic                              scan_en,

  input  logic                              drop_valid,
  input  logic [CLIENT_BITS-1:0]            drop_client,
  input  logic                              drop_other,
  input  logic                              frame_valid,
  input  logic [CLIENT_BITS-1:0]            frame_client,
  input  logic [1:0]                        frame_count,
  input  logic [WALK_WIDTH-1:0]             out_valid,
  input  logic [WALK_WIDTH*CLIENT_BITS-1:0] out_client,
  input  logic [WALK_WIDTH-1:0]             underrun_valid,
  input  logic [WALK_WIDTH*CLIENT_BITS-1:0] underrun_client,

  input  logic                              read_valid,
  input  logic [CLIENT_BITS-1:0]            read_client,
  input  logic [1:0]                        read_kind,
  input  logic                              read_other,
  output logic [31:0]                       read_data,

  output logic                              active
);

  localparam int READ_GROUPS = (CLIENTS + 15) / 16;

  // event capture on the free-running clock
  logic                              event_drop_valid;
  logic [CLIENT_BITS-1:0]            event_drop_client;
  logic                              event_drop_other;
  logic                              event_frame_valid;
  logic [CLIENT_BITS-1:0]            event_frame_client;
  logic [1:0]                        event_frame_count;
  logic [WALK_WIDTH-1:0]             event_out_valid;
  logic [WALK_WIDTH*CLIENT_BITS-1:0] event_out_client;
  logic [WALK_WIDTH-1:0]             event_underrun_valid;
  logic [WALK_WIDTH*CLIENT_BITS-1:0] event_underrun_client;
  logic                              event_any;
  logic                              event_next;
  logic                              event_load;
  logic                              event_clk;

  // The capture registers are all zero between events, so their clock runs
  // only for an event or the cycle after it, which keeps them still in idle.
  assign event_next = drop_valid || drop_other || frame_valid || |out_valid || |underrun_valid;
  assign event_load = reset || event_next || event_any;

  fetx_clock_gate u_event_gate (
    .clk       (core_clk),
    .enable    (event_load),
    .scan_en   (scan_en),
    .gated_clk (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (reset) begin
      event_drop_valid <= 1'b0;
      event_drop_other <= 1'b0;
      event_frame_valid <= 1'b0;
      event_out_valid <= '0;
      event_underrun_valid <= '0;
    end else begin
      event_drop_valid <= drop_valid;
      event_drop_other <= drop_other;
      event_frame_valid <= frame_valid;
      event_out_valid <= out_valid;
      event_underrun_valid <= underrun_valid;
    end
  end

  // A client number is taken only with its event and is zero otherwise. The
  // walk presents the client of every slot in idle too, and the compares
  // below would follow it every cycle.
  always_ff @(posedge event_clk) begin
    event_drop_client <= drop_valid ? drop_client : '0;
    event_frame_client <= frame_valid ? frame_client : '0;
    event_frame_count <= frame_valid ? frame_count : '0;
    for (int position = 0; position < WALK_WIDTH; position++) begin
      event_out_client[position*CLIENT_BITS +: CLIENT_BITS] <= out_valid[position] ? out_client[position*CLIENT_BITS +: CLIENT_BITS] : '0;
      event_underrun_client[position*CLIENT_BITS +: CLIENT_BITS] <= underrun_valid[position] ? underrun_client[position*CLIENT_BITS +: CLIENT_BITS] : '0;
    end
  end

  assign event_any = event_drop_valid || event_drop_other || event_frame_valid || |event_out_valid || |event_underrun_valid;

  // per-client steps
  logic [CLIENTS-1:0][2:0] blocks_sum;
  logic [CLIENTS-1:0][2:0] underruns_sum;
  logic [CLIENTS-1:0][2:0] blocks_step;
  logic [CLIENTS-1:0][2:0] underruns_step;
  logic [CLIENTS-1:0][1:0] frames_step;
  logic [CLIENTS-1:0]      drops_step;
  logic                    other_step;
  logic                    step_any;

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      blocks_sum[c] = '0;
      underruns_sum[c] = '0;
      for (int j = 0; j < WALK_WIDTH; j++) begin
        blocks_sum[c] = blocks_sum[c] + 3'(event_out_valid[j] && event_out_client[j*CLIENT_BITS +: CLIENT_BITS] == CLIENT_BITS'(c));
        underruns_sum[c] = underruns_sum[c] + 3'(event_underrun_valid[j] && event_underrun_client[j*CLIENT_BITS +: CLIENT_BITS] == CLIENT_BITS'(c));
      end
    end
  end

  // steps load on every open edge to be back at zero when the gate closes
  always_ff @(posedge cnt_clk) begin
    if (reset) begin
      blocks_step <= '0;
      underruns_step <= '0;
      frames_step <= '0;
      drops_step <= '0;
      other_step <= 1'b0;
      step_any <= 1'b0;
    end else begin
      for (int c = 0; c < CLIENTS; c++) begin
        blocks_step[c] <= blocks_sum[c];
        underruns_step[c] <= underruns_sum[c];
        frames_step[c] <= event_frame_valid && event_frame_client == CLIENT_BITS'(c) ? event_frame_count : 2'd0;
        drops_step[c] <= event_drop_valid && event_drop_client == CLIENT_BITS'(c);
      end
      other_step <= event_drop_other;
      step_any <= event_any;
    end
  end

  // counters
  logic [CLIENTS-1:0][31:0] blocks_out;
  logic [CLIENTS-1:0][31:0] frames_in;
  logic [CLIENTS-1:0][31:0] drops;
  logic [CLIENTS-1:0][31:0] underruns;
  logic [31:0]              drops_other;

  always_ff @(posedge cnt_clk) begin
    if (reset) begin
      blocks_out <= '0;
      frames_in <= '0;
      drops <= '0;
      underruns <= '0;
      drops_other <= '0;
    end else begin
      for (int c = 0; c < CLIENTS; c++) begin
        blocks_out[c] <= blocks_out[c] + 32'(blocks_step[c]);
        frames_in[c] <= frames_in[c] + 32'(frames_step[c]);
        drops[c] <= drops[c] + 32'(drops_step[c]);
        underruns[c] <= underruns[c] + 32'(underruns_step[c]);
      end
      drops_other <= drops_other + 32'(other_step);
    end
  end

  // read, first stage by kind and low client bits
  logic [READ_GROUPS*16-1:0][31:0] kind_value;
  logic [READ_GROUPS-1:0][31:0]    read_group;
  logic                            read_busy;

  always_comb begin
    kind_value = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      case (read_kind)
        2'd0: kind_value[c] = blocks_out[c];
        2'd1: kind_value[c] = frames_in[c];
        2'd2: kind_value[c] = drops[c];
        default: kind_value[c] = underruns[c];
      endcase
    end
  end

  always_ff @(posedge cnt_clk) begin
    if (read_valid) begin
      for (int g = 0; g < READ_GROUPS; g++) begin
        read_group[g] <= kind_value[16*g + int'(read_client[3:0])];
      end
    end
  end

  always_ff @(posedge cnt_clk) begin
    if (reset) begin
      read_busy <= 1'b0;
    end else begin
      read_busy <= read_valid;
    end
  end

  // read, second stage by high client bits
  logic [31:0] group_value;

  always_comb begin
    group_value = '0;
    for (int g = 0; g < READ_GROUPS; g++) begin
      if (read_client[CLIENT_BITS-1:4] == 2'(g)) begin
        group_value = read_group[g];
      end
    end
  end

  always_ff @(posedge cnt_clk) begin
    if (read_busy) begin
      read_data <= read_other ? drops_other : group_value;
    end
  end

  assign active = event_any || step_any || read_valid || read_busy;

endmodule
