module fetx_writer
  import fetx_pkg::*;
(
  input  logic                                clk,
  input  logic                                free_clk,
  input  logic                                reset,
  input  logic                                scan_en,

  input  logic                                word_valid,
  input  logic [CLIENT_BITS-1:0]              word_client,
  input  logic [WORD_BLOCKS*BLOCK_BITS-1:0]   word_blocks,
  input  logic [3:0]                          word_count,
  input  logic [WORD_BLOCKS-1:0]              word_deletable,
  input  logic                                word_last,
  input  logic [CHARGE_BITS-1:0]              word_charge,

  input  logic                                charge_valid,
  input  logic [CLIENT_BITS-1:0]              charge_client,
  input  logic [CHARGE_BITS-1:0]              charge_blocks,
  input  logic                                ingress_active,

  input  logic [FILL_BITS-1:0]                delete_threshold,

  input  logic                                region_wr_valid,
  input  logic [CLIENT_BITS-1:0]              region_wr_client,
  input  logic [6:0]                          region_wr_base,
  input  logic [REGION_UNIT_BITS-1:0]         region_wr_size,
  output logic                                region_wr_done,
  output logic                                region_wr_ok,

  input  logic [CLIENTS-1:0]                  client_idle,
  output logic                                client_clear_valid,
  output logic [CLIENT_BITS-1:0]              client_clear_client,

  input  logic                                fetch_valid,
  input  logic [CLIENT_BITS-1:0]              fetch_client,
  input  logic [3:0]                          fetch_count,

  input  logic                                tail_back_valid,
  input  logic [CLIENT_BITS-1:0]              tail_back_client,

  output logic [CLIENTS*FILL_BITS-1:0]        region_free,
  output logic [CLIENTS-1:0]                  region_open,
  output logic [CLIENTS*7-1:0]                region_base,
  output logic [CLIENTS*REGION_UNIT_BITS-1:0] region_size,
  output logic [CLIENTS*FILL_BITS-1:0]        region_fill,
  output logic [CLIENTS*PARTIAL_BITS-1:0]     region_partial,
  output logic [CLIENTS*START_BASE_BITS-1:0]  region_start_base,

  output logic [BANKS-1:0]                    bank_wr_en,
  output logic [BANKS*BANK_ROW_BITS-1:0]      bank_wr_row,
  output logic [BANKS*BLOCK_BITS-1:0]         bank_wr_data,

  output logic                                active
);

  localparam int BASE_BITS = 7;
  localparam int UNIT_SHIFT = 4;
  localparam int OFFSET_BITS = BLOCK_ADDR_BITS;
  localparam int FREE_BITS = FILL_BITS + 1;
  localparam int POSITION_BITS = 3;
  localparam int CHANGE_BITS = CHARGE_BITS + 1;
  localparam int DELTA_BITS = CHANGE_BITS + 1;

  // region state, one entry per client
  logic [BASE_BITS-1:0]        base [CLIENTS];
  logic [REGION_UNIT_BITS-1:0] size [CLIENTS];
  logic [OFFSET_BITS-1:0]      tail [CLIENTS];
  logic [PARTIAL_BITS-1:0]     partial [CLIENTS];
  logic [START_BASE_BITS-1:0]  start_base [CLIENTS];
  logic [FILL_BITS-1:0]        fill [CLIENTS];
  logic [FREE_BITS-1:0]        free_blocks [CLIENTS];
  logic [CLIENTS-1:0]          at_threshold;
  logic [CLIENTS-1:0]          empty;

  // stage 1
  logic [BLOCK_BITS-1:0]       block [WORD_BLOCKS];
  logic [OFFSET_BITS-1:0]      word_tail;
  logic [BASE_BITS-1:0]        word_base;
  logic [REGION_UNIT_BITS-1:0] word_size;
  logic                        deleting;
  logic                        discard;
  logic [WORD_BLOCKS-1:0]      survivor;
  logic [POSITION_BITS-1:0]    distance [WORD_BLOCKS];
  logic [3:0]                  survivor_count;
  logic                        shift_alive [POSITION_BITS+1][WORD_BLOCKS];
  logic [POSITION_BITS-1:0]    shift_distance [POSITION_BITS+1][WORD_BLOCKS];
  logic [BLOCK_BITS-1:0]       shift_data [POSITION_BITS+1][WORD_BLOCKS];
  logic [3:0]                  kept;
  logic [BLOCK_BITS:0]         packed_lane [WORD_BLOCKS];
  logic [BLOCK_BITS:0]         rotation [POSITION_BITS+1][BANKS];
  logic [BANK_ROW_BITS-1:0]    tail_row;
  logic [BANK_ROW_BITS-1:0]    base_row;
  logic [BANK_ROW_BITS:0]      tail_row_up;
  logic                        last_row;
  logic [BANK_ROW_BITS-1:0]    row_here;
  logic [BANK_ROW_BITS-1:0]    row_next;
  logic [BANK_ROW_BITS-1:0]    tail_row_next;
  logic [3:0]                  low_sum;
  logic [OFFSET_BITS-1:0]      new_tail;

  // stage 2
  logic                        stage_valid;
  logic [CLIENT_BITS-1:0]      stage_client;
  logic [CLIENTS-1:0]          stage_hits;
  logic [3:0]                  stage_written;
  logic                        stage_closed;
  logic [3:0]                  stage_after;
  logic                        word_closed;
  logic [3:0]                  word_after;
  logic [CHARGE_BITS-1:0]      stage_release;
  logic [CHANGE_BITS-1:0]      stage_change;

  // flush
  logic [OFFSET_BITS-1:0]      flush_tail;
  logic [REGION_UNIT_BITS-1:0] flush_size;
  logic [FILL_BITS-1:0]        flush_fill;
  logic                        rewind_valid;
  logic [CLIENT_BITS-1:0]      rewind_client;
  logic [OFFSET_BITS-1:0]      rewind_tail;
  logic [REGION_UNIT_BITS-1:0] rewind_size;
  logic [FILL_BITS-1:0]        rewind_fill;
  logic [3:0]                  rewind_written;
  logic [3:0]                  rewind_fetched;
  logic [FILL_BITS-1:0]        rewind_offset;
  logic [OFFSET_BITS-1:0]      rewind_wrapped;
  logic [OFFSET_BITS-1:0]      rewind_target;

  // bounds write
  logic                        region_ready;
  logic                        region_fits;
  logic                        region_charged;
  logic                        region_accept;
  logic                        accepted;

  // region clock
  logic                        region_enable;
  logic                        region_clk;

  assign active = word_valid || stage_valid;

  // deletion and packing
  for (genvar i = 0; i < WORD_BLOCKS; i++) begin : g_block
    assign block[i] = word_blocks[i*BLOCK_BITS +: BLOCK_BITS];
    assign survivor[i] = word_count > 4'(i) && !word_deletable[i];
  end

  always_comb begin
    word_tail = '0;
    word_base = '0;
    word_size = '0;
    deleting = 1'b0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (word_client == CLIENT_BITS'(c)) begin
        word_tail = tail[c];
        word_base = base[c];
        word_size = size[c];
        deleting = at_threshold[c];
      end
    end
  end

  // kept blocks after the last one that ends a frame (any control block
  // but a start)
  always_comb begin
    word_closed = 1'b0;
    word_after = '0;
    for (int i = 0; i < WORD_BLOCKS; i++) begin
      if (deleting ? survivor[i] : word_count > 4'(i)) begin
        if (block[i][BLOCK_BITS-1] && block[i][7:0] != START_PAYLOAD[7:0]) begin
          word_closed = 1'b1;
          word_after = '0;
        end else begin
          word_after = word_after + 4'd1;
        end
      end
    end
  end

  // words of a client in its two flush cycles are dropped with the fill
  assign discard = (tail_back_valid && tail_back_client == word_client)
                || (rewind_valid && rewind_client == word_client);

  // survivors are packed while the client state is being looked up. each
  // survivor moves down by the number of blocks dropped ahead of it, one bit
  // of that distance per stage, low bit first, so that no two survivors meet
  always_comb begin
    survivor_count = '0;
    for (int i = 0; i < WORD_BLOCKS; i++) begin
      distance[i] = '0;
      for (int k = 0; k < WORD_BLOCKS; k++) begin
        if (k < i)
          distance[i] = distance[i] + POSITION_BITS'(!survivor[k]);
      end
      survivor_count = survivor_count + 4'(survivor[i]);
    end
  end

  always_comb begin
    for (int i = 0; i < WORD_BLOCKS; i++) begin
      shift_alive[0][i] = survivor[i];
      shift_distance[0][i] = distance[i];
      shift_data[0][i] = block[i];
    end
    for (int k = 0; k < POSITION_BITS; k++) begin
      for (int p = 0; p < WORD_BLOCKS; p++) begin
        shift_alive[k+1][p] = shift_alive[k][p] && !shift_distance[k][p][k];
        shift_distance[k+1][p] = shift_distance[k][p];
        shift_data[k+1][p] = shift_data[k][p];
        if (p + (1 << k) < WORD_BLOCKS) begin
          if (shift_alive[k][p + (1 << k)] && shift_distance[k][p + (1 << k)][k]) begin
            shift_alive[k+1][p] = 1'b1;
            shift_distance[k+1][p] = shift_distance[k][p + (1 << k)];
            shift_data[k+1][p] = shift_data[k][p + (1 << k)];
          end
        end
      end
    end
  end

  assign kept = deleting ? survivor_count : word_count;

  always_comb begin
    for (int m = 0; m < WORD_BLOCKS; m++) begin
      packed_lane[m][BLOCK_BITS] = kept > 4'(m);
      packed_lane[m][BLOCK_BITS-1:0] = deleting ? shift_data[POSITION_BITS][m] : block[m];
    end
  end

  // rotation to banks by the tail
  always_comb begin
    for (int j = 0; j < BANKS; j++)
      rotation[0][j] = packed_lane[j];
    for (int k = 0; k < POSITION_BITS; k++) begin
      for (int j = 0; j < BANKS; j++)
        rotation[k+1][j] = word_tail[k] ? rotation[k][(j - (1 << k)) & (BANKS - 1)] : rotation[k][j];
    end
  end

  // rows and new tail
  assign tail_row = word_tail[OFFSET_BITS-1:POSITION_BITS];
  assign base_row = {word_base, 1'b0};
  assign tail_row_up = {1'b0, tail_row} + 1'b1;
  assign last_row = tail_row_up == {word_size, 1'b0};
  assign row_here = base_row + tail_row;
  assign row_next = last_row ? base_row : base_row + tail_row + 1'b1;
  assign tail_row_next = last_row ? '0 : tail_row_up[BANK_ROW_BITS-1:0];
  assign low_sum = {1'b0, word_tail[POSITION_BITS-1:0]} + kept;
  assign new_tail = {low_sum[POSITION_BITS] ? tail_row_next : tail_row, low_sum[POSITION_BITS-1:0]};

  // stage 2 registers
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_hits <= '0;
      bank_wr_en <= '0;
    end else begin
      stage_valid <= word_valid;
      for (int c = 0; c < CLIENTS; c++)
        stage_hits[c] <= word_valid && word_client == CLIENT_BITS'(c);
      for (int j = 0; j < BANKS; j++)
        bank_wr_en[j] <= word_valid && !discard && rotation[POSITION_BITS][j][BLOCK_BITS];
    end
  end

  always_ff @(posedge clk) begin
    stage_client <= word_client;
    stage_written <= discard ? '0 : kept;
    stage_closed <= word_closed;
    stage_after <= word_after;
    stage_release <= word_last ? word_charge : '0;
    stage_change <= CHANGE_BITS'(word_last ? word_charge : '0) - CHANGE_BITS'(discard ? '0 : kept);
    for (int j = 0; j < BANKS; j++) begin
      if (POSITION_BITS'(j) < word_tail[POSITION_BITS-1:0])
        bank_wr_row[j*BANK_ROW_BITS +: BANK_ROW_BITS] <= row_next;
      else
        bank_wr_row[j*BANK_ROW_BITS +: BANK_ROW_BITS] <= row_here;
      bank_wr_data[j*BLOCK_BITS +: BLOCK_BITS] <= rotation[POSITION_BITS][j][BLOCK_BITS-1:0];
    end
  end

  // bounds write
  assign region_fits = {1'b0, region_wr_base} + {1'b0, region_wr_size} <= 9'd128;
  assign region_charged = charge_valid && charge_client == region_wr_client;
  always_comb begin
    region_ready = 1'b0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (region_wr_client == CLIENT_BITS'(c))
        region_ready = empty[c] && client_idle[c];
    end
  end

  assign region_accept = region_wr_valid && region_ready && region_fits && !region_charged;

  always_ff @(posedge free_clk) begin
    if (reset) begin
      region_wr_done <= 1'b0;
      accepted <= 1'b0;
    end else begin
      region_wr_done <= region_wr_valid;
      accepted <= region_accept;
    end
  end

  always_ff @(posedge free_clk) begin
    client_clear_client <= region_wr_client;
  end

  assign region_wr_ok = accepted;
  assign client_clear_valid = accepted;

  // flush, first cycle
  always_comb begin
    flush_tail = '0;
    flush_size = '0;
    flush_fill = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (tail_back_client == CLIENT_BITS'(c)) begin
        flush_tail = tail[c];
        flush_size = size[c];
        flush_fill = fill[c];
      end
    end
  end

  // The region state and the flush registers move only with a word, a
  // charge, a fetch, a bounds write or a flush. The ingress activity stands
  // in for the charge, which is decided too late in the cycle for the gate.
  assign region_enable = reset || active || ingress_active || fetch_valid || region_wr_valid
                      || tail_back_valid || rewind_valid;

  fetx_clock_gate u_region_gate (
    .clk       (free_clk),
    .enable    (region_enable),
    .scan_en   (scan_en),
    .gated_clk (region_clk)
  );

  // a bounds write in the same cycle wins
  always_ff @(posedge region_clk) begin
    if (reset)
      rewind_valid <= 1'b0;
    else
      rewind_valid <= tail_back_valid && !(region_accept && region_wr_client == tail_back_client);
  end

  always_ff @(posedge region_clk) begin
    rewind_client <= tail_back_client;
    rewind_tail <= flush_tail;
    rewind_size <= flush_size;
    rewind_fill <= flush_fill;
    rewind_written <= stage_valid && stage_client == tail_back_client ? stage_written : '0;
    rewind_fetched <= fetch_valid && fetch_client == tail_back_client ? fetch_count : '0;
  end

  // flush, second cycle
  assign rewind_offset = {1'b0, rewind_tail} - rewind_fill
                       - FILL_BITS'(rewind_written) + FILL_BITS'(rewind_fetched);
  assign rewind_wrapped = OFFSET_BITS'(rewind_offset + {rewind_size, UNIT_SHIFT'(0)});
  assign rewind_target = rewind_offset[FILL_BITS-1] ? rewind_wrapped : rewind_offset[OFFSET_BITS-1:0];

  // region accounting
  for (genvar c = 0; c < CLIENTS; c++) begin : g_client
    logic                    opened;
    logic                    advanced;
    logic                    flushed;
    logic                    rewinding;
    logic                    stage_hit;
    logic [3:0]              written;
    logic [3:0]              fetched;
    logic [FILL_BITS-1:0]    fill_sum;
    logic [PARTIAL_BITS-1:0] partial_wide;
    logic [PARTIAL_BITS-1:0] partial_sum;
    logic [FILL_BITS-1:0]    fill_next;
    logic [PARTIAL_BITS-1:0] partial_next;
    logic [5:0]              fill_near;
    logic [CHANGE_BITS-1:0]  stage_term;
    logic [DELTA_BITS-1:0]   delta;
    logic [FREE_BITS-1:0]    fill_term;
    logic [FREE_BITS-1:0]    free_sum;

    assign opened = region_accept && region_wr_client == CLIENT_BITS'(c);
    assign advanced = word_valid && !discard && word_client == CLIENT_BITS'(c);
    assign flushed = tail_back_valid && tail_back_client == CLIENT_BITS'(c);
    assign rewinding = rewind_valid && rewind_client == CLIENT_BITS'(c);
    // decoded a stage early to keep the compare off the fill update
    assign stage_hit = stage_hits[c];
    assign written = stage_hit ? stage_written : '0;
    assign fetched = fetch_valid && fetch_client == CLIENT_BITS'(c) ? fetch_count : '0;

    assign fill_sum = fill[c] + FILL_BITS'(written) - FILL_BITS'(fetched);

    // blocks written since the last end, counted up to 16
    assign partial_wide = partial[c] + PARTIAL_BITS'(written);
    assign partial_sum = partial_wide > PARTIAL_BITS'(16) ? PARTIAL_BITS'(16) : partial_wide;

    // The fill less the blocks of the frame whose end is not yet written,
    // taken a cycle ahead from the next fill and count, keeps two subtracts
    // out of the placement's decision loop. Fills above 47 put that frame's
    // start beyond the reach of a decision, so they are clipped.
    assign fill_next = flushed ? '0 : fill_sum;
    assign partial_next = opened || flushed ? '0 : written != '0 ? (stage_closed ? PARTIAL_BITS'(stage_after) : partial_sum) : partial[c];
    assign fill_near = fill_next > FILL_BITS'(47) ? 6'd47 : fill_next[5:0];

    // a flush returns the whole fill, including a word written in the same
    // cycle, which lands beyond the new tail and is dropped
    always_comb begin
      stage_term = '0;
      if (stage_hit && flushed)
        stage_term = CHANGE_BITS'(stage_release);
      else if (stage_hit)
        stage_term = stage_change;
    end

    always_comb begin
      delta = DELTA_BITS'(signed'(stage_term));
      if (!flushed)
        delta = delta + DELTA_BITS'(fetched);
      if (charge_valid && charge_client == CLIENT_BITS'(c))
        delta = delta - DELTA_BITS'(charge_blocks);
    end

    assign fill_term = flushed ? FREE_BITS'(fill[c]) : '0;
    assign free_sum = free_blocks[c] + fill_term + FREE_BITS'(signed'(delta));

    always_ff @(posedge region_clk) begin
      if (reset) begin
        base[c] <= '0;
        size[c] <= '0;
        tail[c] <= '0;
        fill[c] <= '0;
        free_blocks[c] <= '0;
        partial[c] <= '0;
        start_base[c] <= '0;
      end else begin
        if (opened) begin
          base[c] <= region_wr_base;
          size[c] <= region_wr_size;
        end

        if (opened)
          tail[c] <= '0;
        else if (rewinding)
          tail[c] <= rewind_target;
        else if (advanced)
          tail[c] <= new_tail;

        fill[c] <= fill_next;

        // seen by the read path together with the fill
        partial[c] <= partial_next;
        start_base[c] <= {1'b0, fill_near} - {2'b0, partial_next};
        free_blocks[c] <= opened ? {1'b0, region_wr_size, UNIT_SHIFT'(0)} : free_sum;
      end
    end

    // the deletion decision uses the fill of the cycle before, to keep the
    // threshold compare out of the packing path
    always_ff @(posedge free_clk) begin
      at_threshold[c] <= fill[c] >= delete_threshold;
    end

    // no fill and nothing in flight
    assign empty[c] = fill[c] == '0 && free_blocks[c] == {1'b0, size[c], UNIT_SHIFT'(0)};

    // free space dips below zero while a segment is half written, because
    // its charge is released only with its last word
    assign region_free[c*FILL_BITS +: FILL_BITS] =
      free_blocks[c][FREE_BITS-1] ? '0 : free_blocks[c][FILL_BITS-1:0];
    assign region_open[c] = size[c] != '0;
    assign region_base[c*BASE_BITS +: BASE_BITS] = base[c];
    assign region_size[c*REGION_UNIT_BITS +: REGION_UNIT_BITS] = size[c];
    assign region_fill[c*FILL_BITS +: FILL_BITS] = fill[c];
    assign region_partial[c*PARTIAL_BITS +: PARTIAL_BITS] = partial[c];
    assign region_start_base[c*START_BASE_BITS +: START_BASE_BITS] = start_base[c];
  end

endmodule
