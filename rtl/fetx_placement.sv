module fetx_placement
  import fetx_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    scan_en,

  input  logic                                    group_valid,
  input  logic [WALK_WIDTH-1:0]                   group_assigned,
  input  logic [WALK_WIDTH-1:0]                   group_overhead,
  input  logic [WALK_WIDTH-1:0][CLIENT_BITS-1:0]  group_client,
  input  logic [WALK_WIDTH-1:0][CLIENTS-1:0]      group_hit,
  input  logic [CLIENTS-1:0][2:0]                 group_wanted,
  input  logic [WALK_WIDTH-1:0][2:0]              group_rank,
  input  logic [WALK_WIDTH-1:0][WALK_WIDTH-1:0]   group_same,
  input  logic [1:0]                              group_instance,
  input  logic [2:0]                              group_split,
  input  logic [2:0]                              group_block,
  input  logic [4:0]                              group_frame,
  input  logic                                    group_cal,
  output logic                                    take,
  output logic                                    restart,
  output logic [CLIENT_BITS-1:0]                  check_client,
  input  logic                                    check_busy,

  input  logic [INSTANCES-1:0]                    lane_enable,
  input  logic [INSTANCES-1:0]                    lane_running,
  input  logic [INSTANCES*LANE_FIFO_PTR_BITS-1:0] lane_free,
  output logic [INSTANCES-1:0]                    lane_permit,

  input  logic [CLIENTS*FILL_BITS-1:0]            region_fill,
  input  logic [CLIENTS*PARTIAL_BITS-1:0]         region_partial,
  input  logic [CLIENTS*START_BASE_BITS-1:0]      region_start_base,
  output logic [CLIENTS-1:0]                      fill_nonzero,
  output logic [CLIENTS-1:0]                      fill_mask,
  output logic [CLIENTS-1:0]                      waiting,
  input  logic [CLIENTS-1:0]                      background,
  output logic [CLIENTS-1:0][3:0]                 distance,
  output logic                                    select_valid,
  output logic [CLIENTS-1:0]                      select_client,
  output logic [3:0]                              select_count,
  output logic [CLIENT_BITS-1:0]                  select_number,
  output logic                                    reserve_any,
  output logic [WALK_WIDTH-1:0]                   winner,

  output logic [CLIENTS-1:0]                      client_idle,
  input  logic                                    client_clear_valid,
  input  logic [CLIENT_BITS-1:0]                  client_clear_client,

  input  logic                                    flush_valid,
  input  logic [CLIENT_BITS-1:0]                  flush_client,
  output logic                                    flush_done,
  output logic                                    flush_ok,
  output logic                                    tail_back_valid,
  output logic [CLIENT_BITS-1:0]                  tail_back_client,

  output logic [WALK_WIDTH-1:0][CLIENTS-1:0]      read_client,
  output logic [WALK_WIDTH-1:0][RA_DEPTH-1:0]     read_lane,
  output logic [WALK_WIDTH-1:0][CLIENTS-1:0]      end_client,
  output logic [WALK_WIDTH-1:0][RA_DEPTH-1:0]     end_lane,
  output logic [WALK_WIDTH-1:0]                   read_load,
  input  logic [WALK_WIDTH-1:0]                   read_end,
  input  logic [CLIENTS-1:0][RA_DEPTH-1:0]        queue_end,

  output logic                                    overhead_valid,
  output logic [1:0]                              overhead_instance,
  output logic [2:0]                              overhead_block,
  output logic [4:0]                              overhead_frame,
  output logic                                    overhead_cal,

  output logic                                    emit_valid,
  output logic [WALK_WIDTH-1:0][1:0]              emit_type,
  output logic [WALK_WIDTH-1:0]                   emit_block,
  output logic [WALK_WIDTH-1:0]                   emit_overhead,
  output logic [WALK_WIDTH-1:0][CLIENT_BITS-1:0]  emit_client,
  output logic [1:0]                              emit_instance,
  output logic [2:0]                              emit_split,

  output logic [WALK_WIDTH-1:0]                   underrun_valid,
  output logic [WALK_WIDTH*CLIENT_BITS-1:0]       underrun_client
);

  localparam int QUEUE_LANE_BITS = 3;
  localparam int PENDING_BITS = 5;

  // client state: distance is F - D, low is D mod 8, and a block decided
  // one to three cycles ago is not yet read out
  logic [CLIENTS-1:0][2:0]                  decided_low;
  logic [CLIENTS-1:0]                       decided_one;
  logic [CLIENTS-1:0]                       decided_two;
  logic [CLIENTS-1:0]                       decided_three;
  logic [CLIENTS-1:0]                       outstanding;
  logic [CLIENTS-1:0]                       last_end;
  logic [CLIENTS-1:0]                       boundary;
  logic [CLIENTS-1:0]                       read_boundary;
  logic [CLIENTS-1:0]                       known_end;
  logic [CLIENTS-1:0]                       known_value;
  logic [CLIENTS-1:0][3:0]                  pending_two;
  logic [CLIENTS-1:0]                       known_next;
  logic [CLIENTS-1:0]                       value_next;

  // per-client view
  logic [WALK_WIDTH-1:0][CLIENTS-1:0]       hit;
  logic [CLIENTS-1:0][2:0]                  wanted;
  logic [CLIENTS-1:0][2:0]                  cover_fetched;
  logic [CLIENTS-1:0]                       short_fill;
  logic [CLIENTS-1:0][3:0]                  refill_count;

  // start of the frame whose end is not yet written, while fewer than 16 of
  // its blocks are, counted from D
  logic [CLIENTS-1:0]                       tail_end;
  logic [CLIENTS-1:0][6:0]                  start_offset;
  logic [CLIENTS-1:0][6:0]                  start_distance;
  logic [CLIENTS-1:0]                       start_near;
  logic [CLIENTS-1:0][2:0]                  start_rank;
  logic [CLIENTS-1:0]                       at_start;

  // fill as seen after the fetch being presented, which the region
  // subtracts only at the end of this cycle
  logic [CLIENTS-1:0][3:0]                  pending_count;
  logic [CLIENTS-1:0][3:0]                  fill_avail;
  logic [CLIENTS-1:0][3:0]                  reach;

  // per-position view
  logic [WALK_WIDTH-1:0]                    opening;
  logic [WALK_WIDTH-1:0][3:0]               position_count;
  logic [3:0]                               reserved_count;
  logic [3:0]                               background_count;
  logic [CLIENT_BITS-1:0]                   reserved_number;
  logic [CLIENT_BITS-1:0]                   background_number;
  logic [WALK_WIDTH-1:0]                    stranded;
  logic [WALK_WIDTH-1:0]                    earlier;
  logic [WALK_WIDTH-1:0]                    mine;
  logic [WALK_WIDTH-1:0][3:0]               position_distance;
  logic [WALK_WIDTH-1:0][3:0]               position_avail;
  logic [WALK_WIDTH-1:0]                    position_boundary;
  logic [WALK_WIDTH-1:0]                    position_tail_end;
  logic [WALK_WIDTH-1:0]                    position_wait;
  logic [WALK_WIDTH-1:0]                    position_near;
  logic [WALK_WIDTH-1:0][2:0]               position_start;
  logic [WALK_WIDTH-1:0]                    beyond;
  logic [WALK_WIDTH-1:0][2:0]               position_low;
  logic [WALK_WIDTH-1:0]                    covered;
  logic [WALK_WIDTH-1:0]                    written;
  logic [WALK_WIDTH-1:0]                    block;
  logic [WALK_WIDTH-1:0]                    idle;
  logic [WALK_WIDTH-1:0]                    underrun;
  logic [WALK_WIDTH-1:0]                    last_block;
  logic [WALK_WIDTH-1:0][QUEUE_LANE_BITS-1:0] queue_lane;
  logic [WALK_WIDTH-1:0][1:0]               block_type;

  // reservation and holds
  logic [CLIENTS-1:0]                       reserved;
  logic                                     hold_client;
  logic                                     hold_room;
  logic                                     lanes_down;
  logic                                     stalled;

  // lane room
  logic [INSTANCES-1:0][PENDING_BITS-1:0]   pending;
  logic [INSTANCES-1:0][2:0]                new_writes;
  logic [INSTANCES-1:0][2:0]                done_writes;
  logic [INSTANCES-1:0]                     short_room;
  logic [INSTANCES-1:0][PENDING_BITS-1:0]   pending_after;

  // lane start permits
  logic [INSTANCES-1:0]                     lane_open;
  logic [INSTANCES-1:0]                     reference;
  logic [INSTANCES-1:0][7:0]                done_count;
  logic                                     lane_waiting;
  logic [INSTANCES-1:0][LANE_FIFO_PTR_BITS-1:0] level_free;
  logic [INSTANCES-1:0][7:0]                level_count;
  logic [INSTANCES-1:0][7:0]                lane_level;
  logic [INSTANCES-1:0]                     caught_up;
  logic [INSTANCES-1:0]                     near_top;
  logic [INSTANCES-1:0]                     lane_fresh;
  logic [INSTANCES-1:0]                     fill_ready;
  logic [INSTANCES-1:0]                     start_ready;

  // client updates
  logic                                     early_take;
  logic [CLIENTS-1:0][3:0]                  distance_next;
  logic [CLIENTS-1:0]                       decides;
  logic [CLIENTS-1:0][2:0]                  low_next;
  logic [CLIENTS-1:0]                       read_any;
  logic [CLIENTS-1:0]                       read_last_end;
  logic [CLIENTS-1:0]                       read_seen;
  logic [CLIENTS-1:0]                       read_seen_end;
  logic [CLIENTS-1:0]                       ended;
  logic [CLIENTS-1:0]                       cleared;
  logic [CLIENTS-1:0]                       flushed;
  logic                                     client_busy;
  logic                                     client_clk;

  // flush
  logic                                     flush_pending;
  logic [CLIENT_BITS-1:0]                   flush_target;
  logic                                     target_quiet;
  logic                                     flush_accept;
  logic                                     flush_refuse;
  logic [CLIENT_BITS-1:0]                   flush_applied;

  // pipeline, stage n holds the group decided n cycles ago
  logic                                     flags_moving;
  logic                                     flag_clk;
  logic                                     stage1_valid;
  logic [WALK_WIDTH-1:0]                    stage1_block;
  logic [WALK_WIDTH-1:0]                    stage1_overhead;
  logic [WALK_WIDTH-1:0]                    stage1_last;
  logic [WALK_WIDTH-1:0][1:0]               stage1_type;
  logic [WALK_WIDTH-1:0][CLIENT_BITS-1:0]   stage1_client;
  logic [WALK_WIDTH-1:0][QUEUE_LANE_BITS-1:0] stage1_lane;
  logic [1:0]                               stage1_instance;
  logic [2:0]                               stage1_split;

  logic                                     stage2_valid;
  logic [WALK_WIDTH-1:0]                    stage2_block;
  logic [WALK_WIDTH-1:0]                    stage2_overhead;
  logic [WALK_WIDTH-1:0]                    stage2_last;
  logic [WALK_WIDTH-1:0][1:0]               stage2_type;
  logic [WALK_WIDTH-1:0][CLIENT_BITS-1:0]   stage2_client;
  logic [WALK_WIDTH-1:0][QUEUE_LANE_BITS-1:0] stage2_lane;
  logic [1:0]                               stage2_instance;
  logic [2:0]                               stage2_split;

  logic                                     stage3_valid;
  logic [WALK_WIDTH-1:0]                    stage3_block;
  logic [WALK_WIDTH-1:0]                    stage3_overhead;
  logic [WALK_WIDTH-1:0]                    stage3_last;
  logic [WALK_WIDTH-1:0][1:0]               stage3_type;
  logic [WALK_WIDTH-1:0][CLIENT_BITS-1:0]   stage3_client;
  logic [1:0]                               stage3_instance;
  logic [2:0]                               stage3_split;

  logic                                     stage5_valid;
  logic [1:0]                               stage5_instance;
  logic [2:0]                               stage5_split;

  assign hit = group_hit;

  // the offset comes from registers alone, so only one add follows D
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      logic [PARTIAL_BITS-1:0] partial;
      partial = region_partial[c*PARTIAL_BITS +: PARTIAL_BITS];
      tail_end[c] = partial == '0;
      start_offset[c] = region_start_base[c*START_BASE_BITS +: START_BASE_BITS] - {3'b0, pending_count[c]};
      start_distance[c] = start_offset[c] + {3'b0, distance[c]};
      start_near[c] = !tail_end[c] && !partial[4] && start_distance[c][6:3] == '0;
      start_rank[c] = start_distance[c][2:0];
      at_start[c] = start_near[c] && start_rank[c] == '0;
      wanted[c] = start_near[c] && start_rank[c] < group_wanted[c] ? start_rank[c] : group_wanted[c];
    end
  end

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      logic [FILL_BITS-1:0] fill;
      logic [4:0]           rest;
      fill = region_fill[c*FILL_BITS +: FILL_BITS];
      rest = {1'b0, fill[3:0]} - {1'b0, pending_count[c]};
      fill_nonzero[c] = fill[FILL_BITS-1:4] != '0 || fill[3:0] > pending_count[c];
      if (fill[FILL_BITS-1:4] != '0 || rest > 5'd8)
        fill_avail[c] = 4'd8;
      else
        fill_avail[c] = rest[3:0];
    end
  end

  // reach = min(T, D + 8) - D, the end of a refill selected now
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      logic [4:0] ahead;
      ahead = {1'b0, distance[c]} + {1'b0, fill_avail[c]};
      outstanding[c] = decided_one[c] || decided_two[c] || decided_three[c];
      ended[c] = read_seen[c] ? read_seen_end[c] : last_end[c];
      read_boundary[c] = !outstanding[c] && ended[c];
      boundary[c] = read_boundary[c] || (known_end[c] && known_value[c]) || at_start[c];
      reach[c] = ahead > 5'd8 ? 4'd8 : ahead[3:0];
      waiting[c] = at_start[c] || (boundary[c] && !tail_end[c] && region_fill[c*FILL_BITS+4 +: FILL_BITS-4] == '0 && ahead < 5'd16);
      refill_count[c] = reach[c] - distance[c];
      cover_fetched[c] = {1'b0, wanted[c]} < distance[c] ? wanted[c] : distance[c][2:0];
      short_fill[c] = {1'b0, wanted[c]} > distance[c] && fill_avail[c] < 4'(wanted[c]) - distance[c];
    end
  end

  // first uncovered blocks
  always_comb begin
    for (int j = 0; j < WALK_WIDTH; j++) begin
      opening[j] = 1'b0;
      stranded[j] = 1'b0;
      position_distance[j] = '0;
      position_avail[j] = '0;
      position_boundary[j] = 1'b0;
      position_tail_end[j] = 1'b0;
      position_wait[j] = 1'b0;
      position_near[j] = 1'b0;
      position_start[j] = '0;
      position_low[j] = '0;
      for (int c = 0; c < CLIENTS; c++) begin
        opening[j] = opening[j] | (hit[j][c] && fill_nonzero[c] && distance[c] == {1'b0, group_rank[j]}
                                   && !(start_near[c] && group_rank[j] >= start_rank[c]));
        stranded[j] = stranded[j] | (hit[j][c] && !boundary[c]);
        position_distance[j] = position_distance[j] | ({4{hit[j][c]}} & distance[c]);
        position_avail[j] = position_avail[j] | ({4{hit[j][c]}} & fill_avail[c]);
        position_boundary[j] = position_boundary[j] | (hit[j][c] && boundary[c]);
        position_tail_end[j] = position_tail_end[j] | (hit[j][c] && tail_end[c]);
        position_wait[j] = position_wait[j] | (hit[j][c] && waiting[c]);
        position_near[j] = position_near[j] | (hit[j][c] && start_near[c]);
        position_start[j] = position_start[j] | ({3{hit[j][c]}} & start_rank[c]);
        position_low[j] = position_low[j] | ({3{hit[j][c]}} & decided_low[c]);
      end
    end
  end

  // reservation goes to the lowest opening, a later one mid-frame holds
  always_comb begin
    for (int j = 0; j < WALK_WIDTH; j++) begin
      earlier[j] = 1'b0;
      for (int i = 0; i < j; i++)
        earlier[j] = earlier[j] | opening[i];
    end
  end

  assign winner = opening & ~earlier;
  assign reserve_any = |opening;

  always_comb begin
    hold_client = 1'b0;
    for (int j = 0; j < WALK_WIDTH; j++)
      hold_client = hold_client | (opening[j] && earlier[j] && (group_rank[j] != '0 || stranded[j]));
  end

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      reserved[c] = 1'b0;
      for (int j = 0; j < WALK_WIDTH; j++)
        reserved[c] = reserved[c] | (winner[j] && hit[j][c]);
    end
  end

  // lane room
  always_comb begin
    for (int n = 0; n < INSTANCES; n++) begin
      if (group_valid && group_instance == 2'(n))
        new_writes[n] = group_split;
      else if (group_valid && group_instance + 2'd1 == 2'(n))
        new_writes[n] = 3'(WALK_WIDTH) - group_split;
      else
        new_writes[n] = '0;

      if (stage5_valid && stage5_instance == 2'(n))
        done_writes[n] = stage5_split;
      else if (stage5_valid && stage5_instance + 2'd1 == 2'(n))
        done_writes[n] = 3'(WALK_WIDTH) - stage5_split;
      else
        done_writes[n] = '0;

      pending_after[n] = pending[n] - PENDING_BITS'(done_writes[n]);
      short_room[n] = 8'(lane_free[n*LANE_FIFO_PTR_BITS +: LANE_FIFO_PTR_BITS]) < 8'(pending[n]) + 8'(new_writes[n]);
    end
  end

  assign hold_room = |(lane_enable & lane_running & short_room);
  // the walk waits only while no enabled lane runs (a reset), so a lane being
  // enabled joins the running ones without stopping them
  assign lanes_down = lane_enable != '0 && (lane_enable & lane_running) == '0;

  // lane stall and restart
  assign restart = stalled && !lanes_down;
  assign early_take = group_valid && !hold_room && !lanes_down && !restart;
  assign take = early_take && !hold_client;

  always_ff @(posedge clk) begin
    if (reset)
      stalled <= 1'b1;
    else
      stalled <= lanes_down;
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < INSTANCES; n++) begin
      if (reset)
        pending[n] <= '0;
      else
        pending[n] <= take ? pending_after[n] + PENDING_BITS'(new_writes[n]) : pending_after[n];
    end
  end

  // A lane starts reading on its permit alone. A lane that joins lanes with
  // a permit is permitted once its level has caught up with every one of
  // them, because the walk writes every lane at one rate and a lane that
  // starts low stays low. The level of a lane is its fill less the positions
  // written to it since the restart, which takes out the walk's phase between
  // instances, and a lane not yet reading has a fixed level. Lanes at one
  // level differ by the blocks read while the walk passes the instances
  // between them, five for each, which the compare takes off. The permit is
  // given LANE_JOIN_LEAD blocks early, to cover the reads that the pointer
  // synchronizers and the permit crossing still hide, and never lets a
  // joining lane start above the highest lane.
  //
  // Lanes that open or wait while no lane has a permit start together, each
  // on its own fill of LANE_START_FILL + LANE_JOIN_LEAD, which puts them at
  // one level, and only once no open lane stands more than LANE_JOIN_LEAD
  // above them. A lane that later joins them up to LANE_JOIN_LEAD below still
  // starts with the start fill at its level.
  assign lane_open = lane_enable & lane_running;
  assign reference = lane_open & lane_permit;
  assign lane_waiting = (lane_open & ~lane_permit) != '0;

  always_ff @(posedge clk) begin
    for (int n = 0; n < INSTANCES; n++) begin
      if (reset)
        lane_fresh[n] <= 1'b0;
      else if (!lane_open[n] || reference == '0)
        lane_fresh[n] <= reference == '0;
    end
  end

  // each count moves only in the cycles that write its instance
  always_ff @(posedge clk) begin
    for (int n = 0; n < INSTANCES; n++) begin
      if (reset || restart)
        done_count[n] <= '0;
      else if (done_writes[n] != '0)
        done_count[n] <= done_count[n] + 8'(done_writes[n]);
    end
  end

  // The levels are compared only while a lane waits for its permit, and the
  // inputs are held at zero otherwise, so the compares stand still in idle.
  always_comb begin
    for (int n = 0; n < INSTANCES; n++) begin
      level_free[n] = lane_waiting ? lane_free[n*LANE_FIFO_PTR_BITS +: LANE_FIFO_PTR_BITS] : '0;
      level_count[n] = lane_waiting ? done_count[n] : '0;
      lane_level[n] = 8'(LANE_FIFO_BLOCKS) - 8'(level_free[n]) - level_count[n] - 8'(n * WALK_PHASE_BLOCKS);
      fill_ready[n] = 8'(LANE_FIFO_BLOCKS) - 8'(level_free[n]) >= 8'(LANE_START_FILL + LANE_JOIN_LEAD);
    end
  end

  always_comb begin
    for (int n = 0; n < INSTANCES; n++) begin
      caught_up[n] = 1'b1;
      near_top[n] = 1'b1;
      for (int m = 0; m < INSTANCES; m++) begin
        caught_up[n] = caught_up[n] & !(reference[m] && $signed(lane_level[m] - lane_level[n] - 8'(LANE_JOIN_LEAD)) > 0);
        near_top[n] = near_top[n] & !(lane_open[m] && $signed(lane_level[m] - lane_level[n] - 8'(LANE_JOIN_LEAD)) > 0);
      end
      start_ready[n] = lane_fresh[n] || reference == '0 ? fill_ready[n] && near_top[n] : caught_up[n];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      lane_permit <= '0;
    else
      lane_permit <= lane_open & (lane_permit | start_ready);
  end

  // outcome of each position
  always_comb begin
    for (int j = 0; j < WALK_WIDTH; j++) begin
      mine[j] = winner[j];
      for (int i = 0; i < j; i++)
        mine[j] = mine[j] | (winner[i] && group_same[j][i]);
    end
  end

  always_comb begin
    for (int j = 0; j < WALK_WIDTH; j++) begin
      covered[j] = {1'b0, group_rank[j]} < position_distance[j];
      written[j] = {2'b0, group_rank[j]} < {1'b0, position_distance[j]} + {1'b0, position_avail[j]};
      beyond[j] = position_near[j] && group_rank[j] >= position_start[j];
      block[j] = group_valid && group_assigned[j] && !position_wait[j] && !beyond[j] && (mine[j] ? written[j] : covered[j]);
      // an unwritten block is judged by the last block written, so a client
      // that runs dry between frames gets idles, not errors. a frame starts
      // only once its end or 16 blocks are written, so that refills of a
      // shallow region are not one or two blocks each
      idle[j] = group_valid && group_assigned[j] && !block[j]
             && (position_wait[j] || beyond[j] || (position_boundary[j] && position_distance[j] == '0 && !mine[j])
                 || (!written[j] && position_tail_end[j]));
      underrun[j] = group_valid && group_assigned[j] && !block[j] && !idle[j];
      queue_lane[j] = position_low[j] + group_rank[j];
    end
  end

  always_comb begin
    for (int j = 0; j < WALK_WIDTH; j++) begin
      last_block[j] = block[j];
      for (int k = j + 1; k < WALK_WIDTH; k++)
        last_block[j] = last_block[j] && !(group_same[k][j] && block[k]);
      if (group_overhead[j] || block[j])
        block_type[j] = TYPE_PAYLOAD;
      else if (idle[j])
        block_type[j] = TYPE_IDLE;
      else
        block_type[j] = TYPE_ERROR;
    end
  end

  // refill choice: the reservation, else the background pick; the reserving
  // position sits at rank = distance of its client
  always_comb begin
    for (int j = 0; j < WALK_WIDTH; j++)
      position_count[j] = position_avail[j] < 4'd8 - 4'(group_rank[j]) ? position_avail[j] : 4'd8 - 4'(group_rank[j]);
  end

  always_comb begin
    reserved_count = '0;
    for (int j = 0; j < WALK_WIDTH; j++)
      reserved_count = reserved_count | ({4{winner[j]}} & position_count[j]);
  end

  always_comb begin
    background_count = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      background_count = background_count | ({4{background[c]}} & refill_count[c]);
      select_client[c] = reserve_any ? reserved[c] : background[c];
    end
  end

  assign select_count = reserve_any ? reserved_count : background_count;

  always_comb begin
    reserved_number = '0;
    background_number = '0;
    for (int j = 0; j < WALK_WIDTH; j++)
      reserved_number = reserved_number | ({CLIENT_BITS{winner[j]}} & group_client[j]);
    for (int c = 0; c < CLIENTS; c++)
      background_number = background_number | ({CLIENT_BITS{background[c]}} & CLIENT_BITS'(c));
  end

  assign select_number = reserve_any ? reserved_number : background_number;
  assign select_valid = |select_client;

  // The client state holds still while no region has a fill and no client
  // has a block decided, a refill pending or a read in flight, and while no
  // clear or flush arrives. The enable reads registers only.
  always_comb begin
    client_busy = client_clear_valid || flush_pending || flush_accept || read_load != '0;
    for (int c = 0; c < CLIENTS; c++) begin
      client_busy = client_busy || region_fill[c*FILL_BITS +: FILL_BITS] != '0 || distance[c] != '0
                 || outstanding[c] || pending_count[c] != '0 || pending_two[c] != '0
                 || read_seen[c] || read_seen_end[c] || fill_mask[c];
    end
  end

  fetx_clock_gate u_client_gate (
    .clk       (clk),
    .enable    (client_busy || reset),
    .scan_en   (scan_en),
    .gated_clk (client_clk)
  );

  always_ff @(posedge client_clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      if (reset || !select_client[c])
        pending_count[c] <= '0;
      else
        pending_count[c] <= refill_count[c];
    end
  end

  always_ff @(posedge client_clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      if (reset)
        pending_two[c] <= '0;
      else
        pending_two[c] <= pending_count[c];
    end
  end

  // the end flag of a client's last decided block, once its queue entry has
  // landed, so that a client whose last frame is still in flight is known to
  // stand at a frame boundary
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      logic [2:0] count;
      logic [2:0] last_lane;
      logic [4:0] landed;
      count = low_next[c] - decided_low[c];
      last_lane = low_next[c] - 3'd1;
      landed = {1'b0, distance[c]} - {1'b0, pending_count[c]} - {1'b0, pending_two[c]};
      if (decides[c]) begin
        known_next[c] = !landed[4] && {2'b0, count} <= landed;
        value_next[c] = queue_end[c][last_lane];
      end else begin
        known_next[c] = known_end[c];
        value_next[c] = known_value[c];
      end
    end
  end

  // next state of each client: every outcome is formed first, and the
  // reservation and the hold pick one at the end
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      logic       keep;
      logic       from_queue;
      logic       from_reservation;
      logic [3:0] distance_kept;
      logic [3:0] distance_queue;
      logic [3:0] distance_reserved;
      logic [2:0] low_queue;
      logic [2:0] low_reserved;
      keep = !take || waiting[c];
      from_reservation = take && !waiting[c] && reserved[c];
      from_queue = take && !waiting[c] && !reserved[c];
      distance_kept = select_client[c] ? reach[c] : distance[c];
      distance_queue = select_client[c] ? reach[c] - 4'(cover_fetched[c]) : distance[c] - 4'(cover_fetched[c]);
      distance_reserved = short_fill[c] ? 4'd0 : reach[c] - 4'(wanted[c]);
      low_queue = decided_low[c] + cover_fetched[c];
      low_reserved = short_fill[c] ? decided_low[c] + distance[c][2:0] + fill_avail[c][2:0] : decided_low[c] + wanted[c];
      distance_next[c] = ({4{keep}} & distance_kept) | ({4{from_queue}} & distance_queue) | ({4{from_reservation}} & distance_reserved);
      low_next[c] = ({3{keep}} & decided_low[c]) | ({3{from_queue}} & low_queue) | ({3{from_reservation}} & low_reserved);
      decides[c] = take && !waiting[c] && (reserved[c] || (wanted[c] != '0 && distance[c] != '0));
    end
  end

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      read_any[c] = 1'b0;
      read_last_end[c] = 1'b0;
      for (int j = 0; j < WALK_WIDTH; j++) begin
        read_any[c] = read_any[c] | (read_load[j] && end_client[j][c]);
        read_last_end[c] = read_last_end[c] | (read_load[j] && stage3_last[j] && end_client[j][c] && read_end[j]);
      end
      cleared[c] = client_clear_valid && client_clear_client == CLIENT_BITS'(c);
      flushed[c] = flush_accept && flush_applied == CLIENT_BITS'(c);
    end
  end

  always_ff @(posedge client_clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      if (reset || cleared[c]) begin
        distance[c] <= '0;
        decided_low[c] <= '0;
        decided_one[c] <= 1'b0;
        decided_two[c] <= 1'b0;
        decided_three[c] <= 1'b0;
        last_end[c] <= 1'b1;
        known_end[c] <= 1'b1;
        known_value[c] <= 1'b1;
      end else if (flushed[c]) begin
        distance[c] <= '0;
        decided_low[c] <= decided_low[c] + distance[c][2:0];
        decided_one[c] <= 1'b0;
        decided_two[c] <= decided_one[c];
        decided_three[c] <= decided_two[c];
        last_end[c] <= 1'b1;
        known_end[c] <= 1'b1;
        known_value[c] <= 1'b1;
      end else begin
        distance[c] <= distance_next[c];
        decided_low[c] <= low_next[c];
        decided_one[c] <= decides[c];
        decided_two[c] <= decided_one[c];
        decided_three[c] <= decided_two[c];
        last_end[c] <= ended[c];
        known_end[c] <= known_next[c];
        known_value[c] <= value_next[c];
      end
    end
  end

  // the type of the last block read out is applied a cycle after the read
  always_ff @(posedge client_clk) begin
    if (reset) begin
      read_seen <= '0;
      read_seen_end <= '0;
    end else begin
      read_seen <= read_any & ~cleared & ~flushed;
      read_seen_end <= read_last_end;
    end
  end

  always_comb begin
    for (int c = 0; c < CLIENTS; c++)
      client_idle[c] = distance[c] == '0 && !outstanding[c];
  end

  // flush
  always_ff @(posedge clk) begin
    if (reset) begin
      flush_pending <= 1'b0;
      flush_accept <= 1'b0;
      flush_refuse <= 1'b0;
      flush_done <= 1'b0;
      flush_ok <= 1'b0;
      tail_back_valid <= 1'b0;
    end else begin
      flush_pending <= flush_valid;
      flush_accept <= flush_pending && !check_busy && target_quiet;
      flush_refuse <= flush_pending && !(!check_busy && target_quiet);
      flush_done <= flush_accept || flush_refuse;
      flush_ok <= flush_accept;
      tail_back_valid <= flush_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_valid)
      flush_target <= flush_client;
    flush_applied <= flush_target;
    tail_back_client <= flush_applied;
  end

  assign check_client = flush_target;

  always_comb begin
    target_quiet = 1'b0;
    for (int c = 0; c < CLIENTS; c++)
      target_quiet = target_quiet | (flush_target == CLIENT_BITS'(c) && !outstanding[c]);
  end

  // the region fill of a flushed client is stale until the tail is back;
  // the client has no position on its way, so only the background refill
  // needs the mask
  always_ff @(posedge client_clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      if (reset)
        fill_mask[c] <= 1'b0;
      else
        fill_mask[c] <= (flush_pending && !check_busy && target_quiet && flush_target == CLIENT_BITS'(c)) || flushed[c];
    end
  end

  // stage 1
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage1_block <= '0;
      stage1_overhead <= '0;
      overhead_valid <= 1'b0;
      underrun_valid <= '0;
    end else begin
      stage1_valid <= take;
      stage1_block <= take ? block : '0;
      stage1_overhead <= take ? group_overhead : '0;
      overhead_valid <= take && |group_overhead;
      underrun_valid <= take ? underrun : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      stage1_type <= block_type;
      stage1_last <= last_block;
      stage1_instance <= group_instance;
      stage1_split <= group_split;
    end
    for (int j = 0; j < WALK_WIDTH; j++) begin
      if (take && block[j]) begin
        stage1_client[j] <= group_client[j];
        stage1_lane[j] <= queue_lane[j];
      end
      if (take && underrun[j])
        underrun_client[j*CLIENT_BITS +: CLIENT_BITS] <= group_client[j];
    end
  end

  always_ff @(posedge clk) begin
    if (take && |group_overhead) begin
      overhead_block <= group_block;
      overhead_frame <= group_frame;
      overhead_cal <= group_cal;
      overhead_instance <= |(group_overhead & ((WALK_WIDTH'(1) << group_split) - WALK_WIDTH'(1))) ? group_instance : group_instance + 2'd1;
    end
  end

  // The block and overhead flags of stages 2 to 4 are zero in idle, so
  // their clock runs only while one of them or of stage 1 is set.
  assign flags_moving = |{stage1_block, stage1_overhead, stage2_block, stage2_overhead, stage3_block, stage3_overhead,
                          emit_block, emit_overhead};

  fetx_clock_gate u_flag_gate (
    .clk       (clk),
    .enable    (flags_moving || reset),
    .scan_en   (scan_en),
    .gated_clk (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (reset) begin
      stage2_block <= '0;
      stage2_overhead <= '0;
      stage3_block <= '0;
      stage3_overhead <= '0;
      emit_block <= '0;
      emit_overhead <= '0;
    end else begin
      stage2_block <= stage1_block;
      stage2_overhead <= stage1_overhead;
      stage3_block <= stage2_block;
      stage3_overhead <= stage2_overhead;
      emit_block <= stage3_block;
      emit_overhead <= stage3_overhead;
    end
  end

  // stage 2
  always_ff @(posedge clk) begin
    if (reset)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_type <= stage1_type;
      stage2_last <= stage1_last;
      stage2_instance <= stage1_instance;
      stage2_split <= stage1_split;
    end
    for (int j = 0; j < WALK_WIDTH; j++) begin
      if (stage1_block[j]) begin
        stage2_client[j] <= stage1_client[j];
        stage2_lane[j] <= stage1_lane[j];
      end
    end
  end

  // stage 3: queue read selects, held while no block is read; the end
  // flags get their own copy of the selects, which keeps them off the wide
  // data fanout
  always_ff @(posedge clk) begin
    if (reset)
      stage3_valid <= 1'b0;
    else
      stage3_valid <= stage2_valid;
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3_type <= stage2_type;
      stage3_last <= stage2_last;
      stage3_instance <= stage2_instance;
      stage3_split <= stage2_split;
    end
    for (int j = 0; j < WALK_WIDTH; j++) begin
      if (stage2_block[j]) begin
        stage3_client[j] <= stage2_client[j];
        for (int c = 0; c < CLIENTS; c++)
          read_client[j][c] <= stage2_client[j] == CLIENT_BITS'(c);
        for (int c = 0; c < CLIENTS; c++)
          end_client[j][c] <= stage2_client[j] == CLIENT_BITS'(c);
        for (int l = 0; l < RA_DEPTH; l++)
          read_lane[j][l] <= stage2_lane[j] == QUEUE_LANE_BITS'(l);
        for (int l = 0; l < RA_DEPTH; l++)
          end_lane[j][l] <= stage2_lane[j] == QUEUE_LANE_BITS'(l);
      end
    end
  end

  assign read_load = stage3_block;

  // stage 4
  always_ff @(posedge clk) begin
    if (reset) begin
      emit_valid <= 1'b0;
      stage5_valid <= 1'b0;
    end else begin
      emit_valid <= stage3_valid;
      stage5_valid <= emit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      emit_type <= stage3_type;
      emit_instance <= stage3_instance;
      emit_split <= stage3_split;
    end
    for (int j = 0; j < WALK_WIDTH; j++) begin
      if (stage3_block[j])
        emit_client[j] <= stage3_client[j];
    end
    if (emit_valid) begin
      stage5_instance <= emit_instance;
      stage5_split <= emit_split;
    end
  end

endmodule
