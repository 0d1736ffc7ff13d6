module fetx_lane_fifo
  import fetx_pkg::*;
(
  input  logic                             wr_clk,
  input  logic                             wr_reset,
  input  logic                             rd_clk,
  input  logic                             rd_reset,
  input  logic                             scan_en,
  input  logic [WALK_WIDTH-1:0]            wr_valid,
  input  logic [WALK_WIDTH*2-1:0]          wr_type,
  input  logic [WALK_WIDTH*BLOCK_BITS-1:0] wr_data,
  output logic [LANE_FIFO_PTR_BITS-1:0]    wr_free,
  output logic                             wr_running,
  input  logic                             rd_ready,
  output logic                             rd_valid,
  output logic [2*BLOCK_BITS-1:0]          rd_data,
  output logic [3:0]                       rd_type
);

  // entry pointers count pairs of blocks and carry one wrap bit
  localparam int SLOT_BITS = LANE_FIFO_PTR_BITS - 1;
  localparam int ENTRY_BITS = SLOT_BITS;
  localparam int COUNT_BITS = 3;
  localparam int ROTATE_LANES = 8;
  localparam int ROTATE_BITS = 3;
  localparam int ROWS = LANE_FIFO_BLOCKS / ROTATE_LANES;
  localparam int HOLD_CYCLES = 16;
  localparam int HOLD_BITS = 5;

  function automatic logic [ENTRY_BITS-1:0] to_gray(input logic [ENTRY_BITS-1:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [ENTRY_BITS-1:0] from_gray(input logic [ENTRY_BITS-1:0] value);
    for (int index = 0; index < ENTRY_BITS; index++) begin
      from_gray[index] = ^(value >> index);
    end
  endfunction

  // storage
  logic [LANE_FIFO_BLOCKS-1:0][BLOCK_BITS-1:0] payload;
  logic [LANE_FIFO_BLOCKS-1:0][1:0] block_type;

  // write side
  logic [LANE_FIFO_PTR_BITS-1:0] wr_pointer;
  logic [LANE_FIFO_PTR_BITS-1:0] wr_pointer_next;
  logic [ENTRY_BITS-1:0]         wr_entries;
  logic [ENTRY_BITS-1:0]         wr_gray;
  logic                          wr_request;
  logic                          wr_request_next;
  logic [HOLD_BITS-1:0]          wr_hold;
  logic                          wr_running_next;
  logic [COUNT_BITS-1:0]         wr_count;
  logic [LANE_FIFO_PTR_BITS-1:0] wr_accepted;
  logic [LANE_FIFO_PTR_BITS-1:0] wr_space;
  logic [ROTATE_LANES-1:0]       lane_valid;
  logic [1:0]                    lane_type [ROTATE_LANES];
  logic [BLOCK_BITS-1:0]         lane_payload [ROTATE_LANES];
  logic [SLOT_BITS-ROTATE_BITS-1:0] lane_row [ROTATE_LANES];
  logic [WALK_WIDTH-1:0]         payload_valid;
  logic [BLOCK_BITS-1:0]         payload_data [WALK_WIDTH];
  logic [ROWS-1:0]               payload_clk;
  logic [LANE_FIFO_BLOCKS-1:0]   slot_write;
  logic [LANE_FIFO_BLOCKS-1:0]   payload_load;
  logic [ROWS-1:0]               type_change;
  logic [ROWS-1:0]               type_clk;
  logic                          wr_mark;

  // read side as seen by the write side
  logic                          rd_needs_seen;
  logic                          rd_acknowledge_seen;
  logic [ENTRY_BITS-1:0]         rd_gray_seen;
  logic [ENTRY_BITS-1:0]         rd_seen;

  // read side
  logic [ENTRY_BITS-1:0]         rd_pointer;
  logic [ENTRY_BITS-1:0]         rd_gray;
  logic                          rd_needs;
  logic                          rd_acknowledge;
  logic                          rd_clear;
  logic                          rd_running;
  logic [ENTRY_BITS-1:0]         rd_entries;
  logic                          rd_pop;
  logic [ENTRY_BITS-2:0]         rd_index;

  // write side as seen by the read side
  logic                          wr_request_seen;
  logic [ENTRY_BITS-1:0]         wr_gray_seen;
  logic [ENTRY_BITS-1:0]         wr_seen;

  // Every reset of either side runs one four-phase clear led by the write
  // side, and a read side reset only stops reading and asks for one. The
  // write side runs again only after the acknowledge has returned low, so its
  // own reset can raise wr_request at once without taking a stale
  // acknowledge for a reply.

  fetx_sync #(
    .WIDTH (ENTRY_BITS + 2)
  ) u_read_sync (
    .clk (wr_clk),
    .d   ({rd_needs, rd_acknowledge, rd_gray}),
    .q   ({rd_needs_seen, rd_acknowledge_seen, rd_gray_seen})
  );

  fetx_sync #(
    .WIDTH (ENTRY_BITS + 1)
  ) u_write_sync (
    .clk (rd_clk),
    .d   ({wr_request, wr_gray}),
    .q   ({wr_request_seen, wr_gray_seen})
  );

  // write handshake
  always_comb begin
    wr_request_next = wr_request;
    wr_running_next = wr_running;
    if (wr_reset) begin
      wr_request_next = 1'b1;
      wr_running_next = 1'b0;
    end else if (wr_request) begin
      if (wr_hold == '0 && rd_acknowledge_seen && rd_seen == '0) begin
        wr_request_next = 1'b0;
      end
    end else if (wr_running) begin
      if (rd_needs_seen) begin
        wr_request_next = 1'b1;
        wr_running_next = 1'b0;
      end
    end else if (!rd_acknowledge_seen) begin
      if (rd_needs_seen) begin
        wr_request_next = 1'b1;
      end else begin
        wr_running_next = 1'b1;
      end
    end
  end

  // A reset can meet the acknowledge of the previous clear still high. The
  // request then stays up for the reset length the interface asks for, so
  // the read side sees it before it falls and never acts on it late.
  always_ff @(posedge wr_clk) begin
    wr_request <= wr_request_next;
    wr_running <= wr_running_next;
    if (wr_reset) begin
      wr_hold <= HOLD_BITS'(HOLD_CYCLES);
    end else if (wr_hold != '0) begin
      wr_hold <= wr_hold - 1'b1;
    end
  end

  // write count
  always_comb begin
    wr_count = '0;
    for (int position = 0; position < WALK_WIDTH; position++) begin
      if (wr_valid[position]) begin
        wr_count = COUNT_BITS'(position + 1);
      end
    end
  end

  assign wr_accepted = wr_running ? LANE_FIFO_PTR_BITS'(wr_count) : '0;
  assign wr_pointer_next = wr_request_next ? '0 : wr_pointer + wr_accepted;
  assign wr_space = LANE_FIFO_PTR_BITS'(LANE_FIFO_BLOCKS) - (wr_pointer - {rd_seen, 1'b0});

  // Only payload blocks pass their data to the rotation, and other positions
  // present zero. The idle and error words are never stored, and without this
  // the rotation moves the held words of the write inputs past every payload
  // register once a cycle in idle.
  always_comb begin
    for (int position = 0; position < WALK_WIDTH; position++) begin
      payload_valid[position] = wr_running && wr_valid[position] && wr_type[position*2 +: 2] == TYPE_PAYLOAD;
      payload_data[position] = payload_valid[position] ? wr_data[position*BLOCK_BITS +: BLOCK_BITS] : '0;
    end
  end

  // The five inputs are rotated onto eight write lanes by the low pointer
  // bits, so each slot takes data from one lane only and needs no mux.
  always_comb begin
    for (int lane = 0; lane < ROTATE_LANES; lane++) begin
      lane_valid[lane] = 1'b0;
      lane_type[lane] = '0;
      lane_payload[lane] = '0;
      for (int position = 0; position < WALK_WIDTH; position++) begin
        if (wr_pointer[ROTATE_BITS-1:0] == ROTATE_BITS'(lane - position)) begin
          lane_valid[lane] = wr_running && wr_valid[position];
          lane_type[lane] = wr_type[position*2 +: 2];
          lane_payload[lane] = payload_data[position];
        end
      end
      // a lane below the pointer's low bits lands in the next row
      lane_row[lane] = wr_pointer[SLOT_BITS-1:ROTATE_BITS]
        + (SLOT_BITS-ROTATE_BITS)'(ROTATE_BITS'(lane) < wr_pointer[ROTATE_BITS-1:0]);
    end
  end

  // slots written this cycle
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      for (int lane = 0; lane < ROTATE_LANES; lane++) begin
        slot_write[row*ROTATE_LANES + lane] = lane_valid[lane] && lane_row[lane] == (SLOT_BITS-ROTATE_BITS)'(row);
      end
    end
  end

  // Every code is set to payload in the cycle that ends a clear, so that the
  // first pass after it clears every word. The read side has acknowledged the
  // clear by then and reads nothing until new entries are written, so no code
  // or word changes while the launch register may take it.
  assign wr_mark = wr_request && !wr_request_next;

  // A type row is clocked only when a write changes one of its codes. Idle
  // blocks rewrite the code already held, so in idle the rows stay shut.
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      type_change[row] = 1'b0;
      for (int lane = 0; lane < ROTATE_LANES; lane++) begin
        if (slot_write[row*ROTATE_LANES + lane] && lane_type[lane] != block_type[row*ROTATE_LANES + lane]) begin
          type_change[row] = 1'b1;
        end
      end
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_type_row
    fetx_clock_gate u_type_gate (
      .clk       (wr_clk),
      .enable    (type_change[row] || wr_mark || wr_reset),
      .scan_en   (scan_en),
      .gated_clk (type_clk[row])
    );

    for (genvar lane = 0; lane < ROTATE_LANES; lane++) begin : g_code
      always_ff @(posedge type_clk[row]) begin
        if (wr_mark) begin
          block_type[row*ROTATE_LANES + lane] <= TYPE_PAYLOAD;
        end else if (slot_write[row*ROTATE_LANES + lane]) begin
          block_type[row*ROTATE_LANES + lane] <= lane_type[lane];
        end
      end
    end
  end

  // A slot that held a payload block is cleared when another type replaces
  // it. Stale words would otherwise pass through the read multiplexer on
  // every lane cycle, although the launch sends constants for idle and error
  // blocks. Neither the reset nor the mark enters the slot enables, which
  // synthesis turns into clock gates only while they are free of them.
  always_comb begin
    for (int slot = 0; slot < LANE_FIFO_BLOCKS; slot++) begin
      payload_load[slot] = slot_write[slot]
        && (lane_type[slot % ROTATE_LANES] == TYPE_PAYLOAD || block_type[slot] == TYPE_PAYLOAD);
    end
  end

  // A payload row is clocked only when one of its slots loads, like the type
  // rows, so in idle the rows stay shut once the stale words are cleared.
  for (genvar row = 0; row < ROWS; row++) begin : g_payload_row
    fetx_clock_gate u_payload_gate (
      .clk       (wr_clk),
      .enable    (payload_load[row*ROTATE_LANES +: ROTATE_LANES] != '0 || wr_reset),
      .scan_en   (scan_en),
      .gated_clk (payload_clk[row])
    );

    for (genvar lane = 0; lane < ROTATE_LANES; lane++) begin : g_word
      always_ff @(posedge payload_clk[row]) begin
        if (payload_load[row*ROTATE_LANES + lane]) begin
          payload[row*ROTATE_LANES + lane] <= lane_payload[lane];
        end
      end
    end
  end

  // one step at most between two samples of the read clock
  always_ff @(posedge wr_clk) begin
    wr_pointer <= wr_pointer_next;
    if (wr_request_next) begin
      wr_entries <= '0;
      wr_gray <= '0;
    end else if (wr_running && wr_entries != wr_pointer[LANE_FIFO_PTR_BITS-1:1]) begin
      wr_entries <= wr_entries + 1'b1;
      wr_gray <= to_gray(wr_entries + 1'b1);
    end
    rd_seen <= from_gray(rd_gray_seen);
    if (wr_running_next) begin
      wr_free <= wr_space - wr_accepted;
    end else begin
      wr_free <= '0;
    end
  end

  // wr_request reaches the read side one register ahead of the zeroed write
  // pointer, and rd_clear holds the read port off from that cycle on
  assign rd_clear = rd_reset || rd_needs || wr_request_seen || rd_acknowledge;

  always_ff @(posedge rd_clk) begin
    rd_needs <= rd_reset || (rd_needs && !wr_request_seen);
    rd_acknowledge <= wr_request_seen && wr_seen == '0;
    rd_running <= !rd_clear;
    wr_seen <= from_gray(wr_gray_seen);
    if (wr_request_seen) begin
      rd_pointer <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_pointer <= rd_pointer + 1'b1;
      rd_gray <= to_gray(rd_pointer + 1'b1);
    end
  end

  // read port
  assign rd_entries = wr_seen - rd_pointer;
  assign rd_valid = rd_running && !rd_clear && rd_entries != '0;
  assign rd_pop = rd_valid && rd_ready;
  assign rd_index = rd_pointer[ENTRY_BITS-2:0];

  assign rd_data = {payload[{rd_index, 1'b1}], payload[{rd_index, 1'b0}]};
  assign rd_type = {block_type[{rd_index, 1'b1}], block_type[{rd_index, 1'b0}]};

endmodule
