module fetx_core_regs
  import fetx_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,

  input  logic                            request_valid,
  input  logic                            request_write,
  input  logic [1:0]                      request_target,
  input  logic [8:0]                      request_index,
  input  logic [17:0]                     request_data,
  output logic                            response_valid,
  output logic                            response_error,
  output logic [31:0]                     response_data,

  output logic [SLOTS*CAL_ENTRY_BITS-1:0] cal_a,
  output logic [SLOTS*CAL_ENTRY_BITS-1:0] cal_b,
  output logic                            cal_select,
  input  logic                            cal_active,
  output logic [INSTANCES-1:0]            lane_enable,
  output logic [9:0]                      oh_period,
  output logic [17:0]                     am_period,
  output logic [7:0]                      am_length,
  output logic [15:0]                     group_id,
  output logic [11:0]                     delete_threshold,
  input  logic [INSTANCES-1:0]            lane_fifo_reset,
  input  logic [INSTANCES-1:0]            lane_underrun_seen,

  output logic                            region_wr_valid,
  output logic [CLIENT_BITS-1:0]          region_wr_client,
  output logic [6:0]                      region_wr_base,
  output logic [REGION_UNIT_BITS-1:0]     region_wr_size,
  input  logic                            region_wr_done,
  input  logic                            region_wr_ok,
  output logic                            flush_valid,
  output logic [CLIENT_BITS-1:0]          flush_client,
  input  logic                            flush_done,
  input  logic                            flush_ok,
  input  logic [CLIENTS*FILL_BITS-1:0]    region_fill,
  input  logic [CLIENTS-1:0]              client_idle,
  input  logic [CLIENTS-1:0]              region_damaged,

  output logic                            counter_read_valid,
  output logic [CLIENT_BITS-1:0]          counter_read_client,
  output logic [1:0]                      counter_read_kind,
  output logic                            counter_read_other,
  input  logic [31:0]                     counter_data
);

  localparam logic [1:0] TARGET_GENERAL = 2'd0;
  localparam logic [1:0] TARGET_CAL_A = 2'd1;
  localparam logic [1:0] TARGET_CAL_B = 2'd2;
  localparam logic [1:0] TARGET_CLIENT = 2'd3;

  localparam int CAL_GROUPS = SLOTS / 8;
  localparam int CLIENT_GROUPS = (CLIENTS + 7) / 8;

  // request decode
  logic                   is_general;
  logic                   is_cal_a;
  logic                   is_cal_b;
  logic                   is_client;
  logic [3:0]             general_index;
  logic [6:0]             slot;
  logic [CLIENT_BITS-1:0] client;
  logic [2:0]             client_register;
  logic                   is_counter;
  logic                   write_valid;

  assign is_general = request_target == TARGET_GENERAL;
  assign is_cal_a = request_target == TARGET_CAL_A;
  assign is_cal_b = request_target == TARGET_CAL_B;
  assign is_client = request_target == TARGET_CLIENT;
  assign general_index = request_index[3:0];
  assign slot = request_index[6:0];
  assign client = request_index[8:3];
  assign client_register = request_index[2:0];
  assign is_counter = (is_client && client_register >= 3'd2) || (is_general && general_index == 4'd9);
  assign write_valid = request_valid && request_write;

  // configuration gate
  logic config_clk;

  // A same-cycle enable, two gates from the handshake registers. Only
  // registers that change on a write or a reset go behind it.
  fetx_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (write_valid || reset),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  // general registers
  always_ff @(posedge config_clk) begin
    if (reset) begin
      cal_select <= 1'b0;
      lane_enable <= '0;
      oh_period <= 10'd1023;
      am_period <= AM_PERIOD_RESET;
      am_length <= AM_LENGTH_RESET;
      group_id <= 16'd0;
      delete_threshold <= 12'd1024;
    end else if (write_valid && is_general) begin
      case (general_index)
        4'd2: cal_select <= request_data[0];
        4'd3: lane_enable <= request_data[INSTANCES-1:0];
        4'd4: oh_period <= request_data[9:0];
        4'd5: am_period <= request_data[17:0];
        4'd6: am_length <= request_data[7:0];
        4'd7: group_id <= request_data[15:0];
        4'd8: delete_threshold <= request_data[11:0];
        default: ;
      endcase
    end
  end

  // calendars
  logic [SLOTS-1:0][6:0] cal_a_entry;
  logic [SLOTS-1:0][6:0] cal_b_entry;

  always_ff @(posedge config_clk) begin
    if (reset) begin
      cal_a_entry <= '0;
      cal_b_entry <= '0;
    end else begin
      if (write_valid && is_cal_a) begin
        cal_a_entry[slot] <= request_data[6:0];
      end
      if (write_valid && is_cal_b) begin
        cal_b_entry[slot] <= request_data[6:0];
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_cal
    assign cal_a[s*CAL_ENTRY_BITS +: CAL_ENTRY_BITS] = {1'b0, cal_a_entry[s]};
    assign cal_b[s*CAL_ENTRY_BITS +: CAL_ENTRY_BITS] = {1'b0, cal_b_entry[s]};
  end

  // region and flush requests
  logic region_request;
  logic flush_request;
  logic region_wait;
  logic flush_wait;
  logic write_done;

  assign region_request = write_valid && is_client && client_register == 3'd0;
  assign flush_request = write_valid && is_client && client_register == 3'd1 && request_data[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      region_wr_valid <= 1'b0;
      region_wait <= 1'b0;
      flush_valid <= 1'b0;
      flush_wait <= 1'b0;
      write_done <= 1'b0;
    end else begin
      region_wr_valid <= region_request;
      flush_valid <= flush_request;
      write_done <= write_valid && !region_request && !flush_request;

      if (region_request) begin
        region_wait <= 1'b1;
      end else if (region_wr_done) begin
        region_wait <= 1'b0;
      end

      if (flush_request) begin
        flush_wait <= 1'b1;
      end else if (flush_done) begin
        flush_wait <= 1'b0;
      end
    end
  end

  assign region_wr_client = client;
  assign region_wr_base = request_data[6:0];
  assign region_wr_size = request_data[15:8];
  assign flush_client = client;

  // region shadow
  logic [CLIENTS-1:0][14:0] region_shadow;
  logic                     region_taken;
  logic                     shadow_clk;

  assign region_taken = region_wait && region_wr_done && region_wr_ok;

  // A same-cycle enable from registers, like the configuration gate. It also
  // opens for a refused bounds write, so the hold branch below stays reachable.
  fetx_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    ((region_wait && region_wr_done) || reset),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (reset) begin
      region_shadow <= '0;
    end else if (region_taken) begin
      region_shadow[client] <= {request_data[15:8], request_data[6:0]};
    end
  end

  // lane status
  logic [INSTANCES-1:0] underrun_seen;

  fetx_sync #(
    .WIDTH (INSTANCES)
  ) u_underrun_sync (
    .clk (clk),
    .d   (lane_underrun_seen),
    .q   (underrun_seen)
  );

  // counter reads
  assign counter_read_valid = request_valid && !request_write && is_counter;
  assign counter_read_client = client;
  assign counter_read_kind = {client_register[2], client_register[0]};
  assign counter_read_other = is_general;

  // read gate
  logic read_first;
  logic read_second;
  logic read_clk;

  // A same-cycle enable from the handshake registers, like the configuration
  // gate. The two read stages are clocked only in the two cycles of a read.
  fetx_clock_gate u_read_gate (
    .clk       (clk),
    .enable    ((request_valid && !request_write) || read_first || reset),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  // read first stage
  logic [CLIENT_GROUPS*8-1:0][14:0] client_item;
  logic [CAL_GROUPS-1:0][6:0]       cal_group;
  logic [CLIENT_GROUPS-1:0][14:0]   client_group;
  logic [17:0]                      general_value;

  for (genvar c = 0; c < CLIENT_GROUPS * 8; c++) begin : g_client_item
    if (c < CLIENTS) begin : g_used
      assign client_item[c] = client_register[0] ? {1'b0, region_damaged[c], client_idle[c], region_fill[c*FILL_BITS +: FILL_BITS]} : region_shadow[c];
    end else begin : g_unused
      assign client_item[c] = '0;
    end
  end

  always_ff @(posedge read_clk) begin
    for (int g = 0; g < CAL_GROUPS; g++) begin
      cal_group[g] <= is_cal_b ? cal_b_entry[8*g + int'(slot[2:0])] : cal_a_entry[8*g + int'(slot[2:0])];
    end
    for (int g = 0; g < CLIENT_GROUPS; g++) begin
      client_group[g] <= client_item[8*g + int'(client[2:0])];
    end
  end

  always_ff @(posedge read_clk) begin
    case (general_index)
      4'd2: general_value <= {9'd0, cal_active, 7'd0, cal_select};
      4'd3: general_value <= {14'd0, lane_enable};
      4'd4: general_value <= {8'd0, oh_period};
      4'd5: general_value <= am_period;
      4'd6: general_value <= {10'd0, am_length};
      4'd7: general_value <= {2'd0, group_id};
      4'd8: general_value <= {6'd0, delete_threshold};
      default: general_value <= {10'd0, underrun_seen, lane_fifo_reset};
    endcase
  end

  // read second stage
  logic [14:0] client_value;
  logic [31:0] read_data;

  always_comb begin
    client_value = '0;
    for (int g = 0; g < CLIENT_GROUPS; g++) begin
      if (client[CLIENT_BITS-1:3] == 3'(g)) begin
        client_value = client_group[g];
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (is_general) begin
      read_data <= {14'd0, general_value};
    end else if (!is_client) begin
      read_data <= {25'd0, cal_group[slot[6:3]]};
    end else if (client_register[0]) begin
      read_data <= {14'd0, client_value[13], client_value[11:0] == 12'd0 && client_value[12], 4'd0, client_value[11:0]};
    end else begin
      read_data <= {16'd0, client_value[14:7], 1'b0, client_value[6:0]};
    end
  end

  // responses
  always_ff @(posedge clk) begin
    if (reset) begin
      read_first <= 1'b0;
      read_second <= 1'b0;
    end else begin
      read_first <= request_valid && !request_write;
      read_second <= read_first;
    end
  end

  assign response_valid = write_done || read_second || (region_wait && region_wr_done) || (flush_wait && flush_done);
  assign response_error = (region_wait && !region_wr_ok) || (flush_wait && !flush_ok);
  assign response_data = is_counter ? counter_data : read_data;

endmodule
