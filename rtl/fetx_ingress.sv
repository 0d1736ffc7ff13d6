module fetx_ingress
  import fetx_pkg::*;
(
  input  logic                         clk,
  input  logic                         free_clk,
  input  logic                         reset,

  input  logic                         mac_valid,
  output logic                         mac_ready,
  input  logic [CLIENT_BITS-1:0]       mac_client,
  input  logic [511:0]                 mac_data,
  input  logic [5:0]                   mac_empty,
  input  logic [1:0]                   mac_start,
  input  logic [11:0]                  mac_start_pos,
  input  logic [1:0]                   mac_end,
  input  logic [11:0]                  mac_end_pos,
  input  logic [1:0]                   mac_err,
  output logic [CLIENTS-1:0]           mac_pause,

  input  logic [CLIENTS*FILL_BITS-1:0] region_free,
  input  logic [CLIENTS-1:0]           region_open,
  output logic                         charge_valid,
  output logic [CLIENT_BITS-1:0]       charge_client,
  output logic [CHARGE_BITS-1:0]       charge_blocks,

  output logic                         seg_valid,
  input  logic                         seg_ready,
  output logic [CLIENT_BITS-1:0]       seg_client,
  output logic [511:0]                 seg_data,
  output logic [5:0]                   seg_empty,
  output logic [1:0]                   seg_start,
  output logic [11:0]                  seg_start_pos,
  output logic [1:0]                   seg_end,
  output logic [11:0]                  seg_end_pos,
  output logic [1:0]                   seg_err,
  output logic                         seg_close,
  output logic [CHARGE_BITS-1:0]       seg_charge,

  output logic                         drop_valid,
  output logic [CLIENT_BITS-1:0]       drop_client,
  output logic                         drop_other,
  output logic                         frame_valid,
  output logic [CLIENT_BITS-1:0]       frame_client,
  output logic [1:0]                   frame_count,
  output logic [CLIENTS-1:0]           damaged,
  output logic                         active
);

  typedef struct packed {
    logic [CLIENT_BITS-1:0] client;
    logic [511:0]           data;
    logic [5:0]             empty;
    logic [1:0]             starts;
    logic [11:0]            start_pos;
    logic [1:0]             ends;
    logic [11:0]            end_pos;
    logic [1:0]             err;
  } segment_t;

  // the encoder can hold a segment for up to two stalls ahead of its own
  // replay, so the branch clock runs this long after the last segment
  localparam int DRAIN_CYCLES = 8;

  segment_t incoming;
  segment_t head;
  segment_t spare;
  logic     head_valid;
  logic     spare_valid;
  logic     spare_next;
  logic     ready_reg;
  logic     take;
  logic     pop;
  logic     head_free;

  // skid buffer
  assign incoming = '{
    client:    mac_client,
    data:      mac_data,
    empty:     mac_empty,
    starts:    mac_start,
    start_pos: mac_start_pos,
    ends:      mac_end,
    end_pos:   mac_end_pos,
    err:       mac_err
  };

  // a cycle given to a close holds the head like an encoder stall
  logic close_slot;

  assign mac_ready = ready_reg && !reset;
  assign take = mac_valid && mac_ready;
  assign pop = head_valid && seg_ready && !close_slot;
  assign head_free = !head_valid || (seg_ready && !close_slot);
  assign spare_next = !head_free && (spare_valid || take);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid || take;
      end
      spare_valid <= spare_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head <= spare_valid ? spare : incoming;
    end
    if (!spare_valid) begin
      spare <= incoming;
    end
  end

  // ready must rise while the branch clock is still off after reset
  always_ff @(posedge free_clk) begin
    ready_reg <= !reset && !spare_next;
  end

  // charge and region lookup
  logic [CLIENTS-1:0]     client_hit;
  logic                   client_known;
  logic [FILL_BITS-1:0]   client_free;
  logic                   client_open;
  logic                   client_damaged;
  logic [CHARGE_BITS-1:0] charge;
  logic                   fits;
  logic                   accept;

  assign client_known = head.client < CLIENT_BITS'(CLIENTS);

  always_comb begin
    client_free = '0;
    client_open = 1'b0;
    client_damaged = 1'b0;
    for (int c = 0; c < CLIENTS; c++) begin
      client_hit[c] = head.client == CLIENT_BITS'(c);
      client_free |= region_free[c*FILL_BITS +: FILL_BITS] & {FILL_BITS{client_hit[c]}};
      client_open |= region_open[c] && client_hit[c];
      client_damaged |= damaged[c] && client_hit[c];
    end
  end

  // ceil((valid + 7) / 8) with valid = 64 - empty
  assign charge = CHARGE_BITS'((7'd78 - {1'b0, head.empty}) >> 3)
                + {3'b000, head.ends[0], 1'b0}
                + {3'b000, head.ends[1], 1'b0}
                + {4'b0000, head.starts[0]}
                + {4'b0000, head.starts[1]}
                + 5'd1;

  assign fits = client_free >= FILL_BITS'(charge);
  assign accept = client_known && client_open && fits && (!client_damaged || head.starts[0]);

  // closes of damaged frames
  logic [CLIENTS-1:0]     closing;
  logic [CLIENTS-1:0]     close_room;
  logic [CLIENTS-1:0]     close_pick;
  logic [CLIENT_BITS-1:0] close_client;
  logic [CLIENTS-1:0]     close_done;
  logic [CLIENTS-1:0]     close_wait;
  logic [CLIENTS-1:0]     close_next;
  logic [CLIENT_BITS-1:0] close_next_client;
  logic                   close_ok;
  logic                   close_go;

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      close_room[c] = region_free[c*FILL_BITS +: FILL_BITS] != '0;
    end
  end

  // the pick is registered to keep it off the head enables, so it is
  // checked again in its own cycle
  assign close_slot = close_pick != '0;
  assign close_ok = (close_pick & closing & close_room) != '0;
  assign close_go = close_slot && close_ok && seg_ready;

  // an accepted start carries the close itself
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      close_done[c] = (close_go && close_pick[c]) || (pop && accept && client_hit[c]);
    end
  end

  assign close_wait = closing & ~close_done & close_room;

  // lowest client first
  always_comb begin
    close_next = '0;
    close_next_client = '0;
    for (int c = CLIENTS - 1; c >= 0; c--) begin
      if (close_wait[c]) begin
        close_next = CLIENTS'(1) << c;
        close_next_client = CLIENT_BITS'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      close_pick <= '0;
    end else begin
      close_pick <= close_next;
    end
  end

  always_ff @(posedge clk) begin
    close_client <= close_next_client;
  end

  // toward the encoder
  assign seg_valid = close_slot ? close_ok : head_valid && accept;
  assign seg_client = close_slot ? close_client : head.client;
  assign seg_data = head.data;
  assign seg_empty = head.empty;
  assign seg_start = close_slot ? 2'b00 : head.starts;
  assign seg_start_pos = head.start_pos;
  assign seg_end = close_slot ? 2'b00 : head.ends;
  assign seg_end_pos = head.end_pos;
  assign seg_err = head.err;
  assign seg_close = close_slot || client_damaged;
  assign seg_charge = close_slot ? CHARGE_BITS'(1) : charge;

  // the writer can add the charge ahead of the late accept decision
  assign charge_valid = close_go || (pop && accept);
  assign charge_client = close_slot ? close_client : head.client;
  assign charge_blocks = close_slot ? CHARGE_BITS'(1) : charge;

  // damaged frames
  always_ff @(posedge clk) begin
    if (reset) begin
      damaged <= '0;
      closing <= '0;
    end else begin
      for (int c = 0; c < CLIENTS; c++) begin
        if (pop && client_hit[c]) begin
          damaged[c] <= !accept;
        end

        if (pop && client_hit[c] && !accept && !damaged[c]) begin
          closing[c] <= 1'b1;
        end else if (close_done[c]) begin
          closing[c] <= 1'b0;
        end
      end
    end
  end

  // counter events
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_valid <= 1'b0;
      drop_other <= 1'b0;
      frame_valid <= 1'b0;
    end else begin
      drop_valid <= pop && client_known && !accept;
      drop_other <= pop && !client_known;
      frame_valid <= pop && accept && head.starts[0];
    end
  end

  always_ff @(posedge clk) begin
    drop_client <= head.client;
    frame_client <= head.client;
    frame_count <= {1'b0, head.starts[0]} + {1'b0, head.starts[1]};
  end

  // pause
  always_ff @(posedge free_clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      mac_pause[c] <= reset
                   || !region_open[c]
                   || region_free[c*FILL_BITS +: FILL_BITS] < FILL_BITS'(PAUSE_THRESHOLD);
    end
  end

  // branch clock enable
  logic [3:0] drain;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain <= '0;
    end else if (head_valid || spare_valid || close_slot) begin
      drain <= 4'(DRAIN_CYCLES);
    end else if (drain != '0) begin
      drain <= drain - 4'd1;
    end
  end

  assign active = mac_valid || head_valid || spare_valid || drain != '0
               || close_slot || (closing & close_room) != '0;

endmodule
