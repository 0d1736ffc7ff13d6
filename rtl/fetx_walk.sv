module fetx_walk
  import fetx_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,

  input  logic [SLOTS*CAL_ENTRY_BITS-1:0]         cal_a,
  input  logic [SLOTS*CAL_ENTRY_BITS-1:0]         cal_b,
  input  logic                                    cal_select,
  output logic                                    cal_active,
  input  logic [9:0]                              oh_period,

  input  logic                                    restart,
  input  logic                                    take,

  input  logic [CLIENT_BITS-1:0]                  check_client,
  output logic                                    check_busy,

  output logic                                    group_valid,
  output logic [WALK_WIDTH-1:0]                   group_assigned,
  output logic [WALK_WIDTH-1:0]                   group_overhead,
  output logic [WALK_WIDTH-1:0][CLIENT_BITS-1:0]  group_client,
  output logic [WALK_WIDTH-1:0][CLIENTS-1:0]      group_hit,
  output logic [CLIENTS-1:0][2:0]                 group_wanted,
  output logic [WALK_WIDTH-1:0][2:0]              group_rank,
  output logic [WALK_WIDTH-1:0][WALK_WIDTH-1:0]   group_same,
  output logic [1:0]                              group_instance,
  output logic [2:0]                              group_split,
  output logic [2:0]                              group_block,
  output logic [4:0]                              group_frame,
  output logic                                    group_cal
);

  localparam int INDEX_BITS = 5;
  localparam int SLOT_BITS = 7;
  localparam int ENTRY_BITS = CLIENT_BITS + 1;

  // walk pointer
  logic [1:0]            pointer_instance;
  logic [INDEX_BITS-1:0] pointer_index;
  logic                  round_due;
  logic                  round_cal;
  logic [2:0]            round_block;
  logic [4:0]            round_frame;
  logic [9:0]            round_count;

  // next round
  logic [9:0]            period;
  logic [10:0]           count_up;
  logic [9:0]            next_count;
  logic                  next_due;
  logic [2:0]            next_block;
  logic [4:0]            next_frame;
  logic                  next_cal;

  // next group
  logic [INDEX_BITS-1:0]                     segment;
  logic [WALK_WIDTH:0][INDEX_BITS-1:0]       index_of;
  logic [WALK_WIDTH:0][1:0]                  instance_of;
  logic [WALK_WIDTH:0]                       wraps;
  logic [WALK_WIDTH:0]                       new_round;
  logic [WALK_WIDTH-1:0]                     overhead_at;
  logic [WALK_WIDTH-1:0][SLOT_BITS-1:0]      slot_of;
  logic [2:0]                                split;
  logic                                      overhead_next;

  // position stage
  logic                                      position_valid;
  logic [WALK_WIDTH-1:0]                     position_overhead;
  logic [WALK_WIDTH-1:0][SLOT_BITS-1:0]      position_slot;
  logic [1:0]                                position_instance;
  logic [2:0]                                position_split;
  logic [2:0]                                position_block;
  logic [4:0]                                position_frame;
  logic                                      position_cal;
  logic                                      lower_cal;
  logic                                      upper_cal;

  // lookup
  logic [SLOTS-1:0][ENTRY_BITS-1:0]          merged;
  logic [WALK_WIDTH-1:0][ENTRY_BITS-1:0]     entry;

  // looked-up stage
  logic                                      stage_valid;
  logic [WALK_WIDTH-1:0]                     stage_assigned;
  logic [WALK_WIDTH-1:0]                     stage_overhead;
  logic [WALK_WIDTH-1:0][CLIENT_BITS-1:0]    stage_client;
  logic [1:0]                                stage_instance;
  logic [2:0]                                stage_split;
  logic [2:0]                                stage_block;
  logic [4:0]                                stage_frame;
  logic                                      stage_cal;
  logic [WALK_WIDTH-1:0][WALK_WIDTH-1:0]     stage_same;
  logic [WALK_WIDTH-1:0][2:0]                stage_rank;
  logic [WALK_WIDTH-1:0][CLIENTS-1:0]        stage_hit;
  logic [CLIENTS-1:0][2:0]                   stage_wanted;

  logic                                      load_group;
  logic                                      load_stage;
  logic                                      load_position;

  assign load_group = take || !group_valid;
  assign load_stage = load_group || !stage_valid;
  assign load_position = load_stage || !position_valid;

  // next round
  assign period = oh_period == '0 ? 10'd1 : oh_period;
  assign count_up = {1'b0, round_count} + 11'd1;
  assign next_count = count_up >= {1'b0, period} ? '0 : count_up[9:0];
  assign next_due = next_count == '0;
  assign {next_frame, next_block} = round_due ? {round_frame, round_block} + 8'd1 : {round_frame, round_block};
  assign next_cal = next_due && next_block == '0 && next_frame == '0 ? cal_select : round_cal;

  // positions
  assign segment = round_due ? INDEX_BITS'(INSTANCE_SLOTS + 1) : INDEX_BITS'(INSTANCE_SLOTS);

  always_comb begin
    for (int j = 0; j <= WALK_WIDTH; j++) begin
      wraps[j] = pointer_index + INDEX_BITS'(j) >= segment;
      index_of[j] = wraps[j] ? pointer_index + INDEX_BITS'(j) - segment : pointer_index + INDEX_BITS'(j);
      instance_of[j] = wraps[j] ? pointer_instance + 2'd1 : pointer_instance;
      new_round[j] = wraps[j] && pointer_instance == 2'(INSTANCES - 1);
    end
  end

  always_comb begin
    for (int j = 0; j < WALK_WIDTH; j++) begin
      overhead_at[j] = (new_round[j] ? next_due : round_due) && index_of[j] == '0;
      slot_of[j] = SLOT_BITS'(INSTANCE_SLOTS) * SLOT_BITS'(instance_of[j]) + SLOT_BITS'(index_of[j]) - SLOT_BITS'(new_round[j] ? next_due : round_due);
    end
  end

  always_comb begin
    split = '0;
    for (int j = 0; j < WALK_WIDTH; j++)
      split = split + 3'(!wraps[j]);
  end

  assign overhead_next = |(overhead_at & new_round[WALK_WIDTH-1:0]);

  // pointer
  always_ff @(posedge clk) begin
    if (reset || restart) begin
      pointer_instance <= '0;
      pointer_index <= '0;
      round_due <= 1'b1;
      round_count <= '0;
      round_block <= '0;
      round_frame <= '0;
      round_cal <= reset ? 1'b0 : cal_select;
    end else if (load_position) begin
      pointer_instance <= instance_of[WALK_WIDTH];
      pointer_index <= index_of[WALK_WIDTH];
      if (new_round[WALK_WIDTH]) begin
        round_due <= next_due;
        round_count <= next_count;
        round_block <= next_block;
        round_frame <= next_frame;
        round_cal <= next_cal;
      end
    end
  end

  // position stage
  always_ff @(posedge clk) begin
    if (reset || restart)
      position_valid <= 1'b0;
    else if (load_position)
      position_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (load_position) begin
      position_overhead <= overhead_at;
      position_slot <= slot_of;
      position_instance <= pointer_instance;
      position_split <= split;
      position_block <= overhead_next ? next_block : round_block;
      position_frame <= overhead_next ? next_frame : round_frame;
      position_cal <= overhead_next ? next_cal : round_cal;
      upper_cal <= round_cal;
      lower_cal <= new_round[WALK_WIDTH-1] ? next_cal : round_cal;
    end
  end

  assign cal_active = upper_cal;

  // a group that crosses into the next round reads its low slots from that round's calendar
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      if (s < SLOTS / 2 ? lower_cal : upper_cal)
        merged[s] = cal_b[s*CAL_ENTRY_BITS +: ENTRY_BITS];
      else
        merged[s] = cal_a[s*CAL_ENTRY_BITS +: ENTRY_BITS];
    end
  end

  always_comb begin
    for (int j = 0; j < WALK_WIDTH; j++) begin
      entry[j] = '0;
      for (int s = 0; s < SLOTS; s++)
        entry[j] = entry[j] | ({ENTRY_BITS{position_slot[j] == SLOT_BITS'(s)}} & merged[s]);
    end
  end

  // looked-up stage
  always_ff @(posedge clk) begin
    if (reset || restart)
      stage_valid <= 1'b0;
    else if (load_stage)
      stage_valid <= position_valid;
  end

  always_ff @(posedge clk) begin
    if (load_stage) begin
      for (int j = 0; j < WALK_WIDTH; j++) begin
        stage_overhead[j] <= position_valid && position_overhead[j];
        stage_assigned[j] <= position_valid && !position_overhead[j] && entry[j][CLIENT_BITS] && entry[j][CLIENT_BITS-1:0] < CLIENT_BITS'(CLIENTS);
        stage_client[j] <= entry[j][CLIENT_BITS-1:0];
      end
      stage_instance <= position_instance;
      stage_split <= position_split;
      stage_block <= position_block;
      stage_frame <= position_frame;
      stage_cal <= position_cal;
    end
  end

  // positions of one client in the group
  always_comb begin
    for (int j = 0; j < WALK_WIDTH; j++) begin
      stage_rank[j] = '0;
      for (int i = 0; i < WALK_WIDTH; i++) begin
        stage_same[j][i] = i < j && stage_assigned[i] && stage_assigned[j] && stage_client[i] == stage_client[j];
        stage_rank[j] = stage_rank[j] + 3'(stage_same[j][i]);
      end
      for (int c = 0; c < CLIENTS; c++)
        stage_hit[j][c] = stage_assigned[j] && stage_client[j] == CLIENT_BITS'(c);
    end
  end

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      stage_wanted[c] = '0;
      for (int j = 0; j < WALK_WIDTH; j++)
        stage_wanted[c] = stage_wanted[c] + 3'(stage_hit[j][c]);
    end
  end

  // group for the decision
  always_ff @(posedge clk) begin
    if (reset || restart)
      group_valid <= 1'b0;
    else if (load_group)
      group_valid <= stage_valid;
  end

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      group_assigned <= '0;
      group_overhead <= '0;
      group_hit <= '0;
      group_wanted <= '0;
    end else if (load_group) begin
      group_assigned <= stage_valid ? stage_assigned : '0;
      group_overhead <= stage_valid ? stage_overhead : '0;
      group_hit <= stage_valid ? stage_hit : '0;
      group_wanted <= stage_valid ? stage_wanted : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_group) begin
      group_client <= stage_client;
      group_rank <= stage_rank;
      group_same <= stage_same;
      group_instance <= stage_instance;
      group_split <= stage_split;
      group_block <= stage_block;
      group_frame <= stage_frame;
      group_cal <= stage_cal;
    end
  end

  // flush check
  always_comb begin
    check_busy = 1'b0;
    for (int s = 0; s < SLOTS; s++)
      check_busy = check_busy | (merged[s][CLIENT_BITS] && merged[s][CLIENT_BITS-1:0] == check_client);
    for (int j = 0; j < WALK_WIDTH; j++) begin
      check_busy = check_busy | (stage_assigned[j] && stage_client[j] == check_client);
      check_busy = check_busy | (group_assigned[j] && group_client[j] == check_client);
    end
  end

endmodule
