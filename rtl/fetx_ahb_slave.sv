module fetx_ahb_slave
  import fetx_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        core_in_reset,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [17:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        launch,
  output logic        abort,
  output logic        request_write,
  output logic [1:0]  request_target,
  output logic [8:0]  request_index,
  output logic [17:0] request_data,
  input  logic        handshake_idle,
  input  logic        handshake_done,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  localparam logic [31:0] IDENTIFIER = 32'h4645_5458;

  localparam logic [1:0] TARGET_GENERAL = 2'd0;
  localparam logic [1:0] TARGET_CAL_A = 2'd1;
  localparam logic [1:0] TARGET_CAL_B = 2'd2;
  localparam logic [1:0] TARGET_CLIENT = 2'd3;

  typedef enum logic [2:0] {
    READY,
    ERROR_FIRST,
    ERROR_LAST,
    LAUNCH,
    WAIT
  } state_t;

  state_t state;

  // address decode
  logic [15:0] general_offset;
  logic [15:0] cal_a_offset;
  logic [15:0] cal_b_offset;
  logic [15:0] client_offset;
  logic        is_id;
  logic        is_status;
  logic        is_general;
  logic        is_cal_a;
  logic        is_cal_b;
  logic        is_client;
  logic        is_core;
  logic        read_only;
  logic        refused;

  assign general_offset = ahb_haddr - 16'h0008;
  assign cal_a_offset = ahb_haddr - 16'h0100;
  assign cal_b_offset = ahb_haddr - 16'h0300;
  assign client_offset = ahb_haddr - 16'h0800;

  assign is_id = ahb_haddr[15:2] == 14'd0;
  assign is_status = ahb_haddr[15:2] == 14'd1;
  assign is_general = general_offset < 16'h0024;
  assign is_cal_a = cal_a_offset < 16'(4 * SLOTS);
  assign is_cal_b = cal_b_offset < 16'(4 * SLOTS);
  assign is_client = client_offset < 16'(32 * CLIENTS) && ahb_haddr[4:2] <= 3'd5;
  assign is_core = is_general || is_cal_a || is_cal_b || is_client;

  assign read_only = is_id || is_status || (is_general && ahb_haddr[5:2] >= 4'd9) || (is_client && ahb_haddr[4:2] >= 3'd2);

  assign refused = ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'd0 || !(is_id || is_status || is_core) || (ahb_hwrite && read_only) || (is_core && core_in_reset);

  // address phase
  logic accepting;
  logic take;

  assign accepting = !reset && (state == READY || state == ERROR_LAST);
  assign take = accepting && ahb_hsel && ahb_hready && ahb_htrans[1];

  always_ff @(posedge clk) begin
    if (take && is_core) begin
      request_write <= ahb_hwrite;
      if (is_client) begin
        request_target <= TARGET_CLIENT;
        request_index <= {ahb_haddr[10:5], ahb_haddr[4:2]};
      end else if (is_cal_b) begin
        request_target <= TARGET_CAL_B;
        request_index <= {2'd0, cal_b_offset[8:2]};
      end else if (is_cal_a) begin
        request_target <= TARGET_CAL_A;
        request_index <= {2'd0, cal_a_offset[8:2]};
      end else begin
        request_target <= TARGET_GENERAL;
        request_index <= {5'd0, ahb_haddr[5:2]};
      end
    end
  end

  // data phase
  assign launch = state == LAUNCH && !core_in_reset && handshake_idle;
  assign abort = state == WAIT && core_in_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= READY;
    end else begin
      case (state)
        READY, ERROR_LAST: begin
          if (take && refused) begin
            state <= ERROR_FIRST;
          end else if (take && is_core) begin
            state <= LAUNCH;
          end else begin
            state <= READY;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end
        LAUNCH: begin
          if (core_in_reset) begin
            state <= ERROR_FIRST;
          end else if (handshake_idle) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (core_in_reset || (handshake_done && response_error)) begin
            state <= ERROR_FIRST;
          end else if (handshake_done) begin
            state <= READY;
          end
        end
        default: begin
          state <= READY;
        end
      endcase
    end
  end

  // hwdata stays valid through the wait states
  always_ff @(posedge clk) begin
    if (launch) begin
      request_data <= ahb_hwdata;
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (take && !refused && is_id) begin
      ahb_hrdata <= IDENTIFIER;
    end else if (take && !refused && is_status) begin
      ahb_hrdata <= {31'd0, core_in_reset};
    end else if (state == WAIT && handshake_done) begin
      ahb_hrdata <= response_data;
    end
  end

  assign ahb_hreadyout = state == READY || state == ERROR_LAST;
  assign ahb_hresp = state == ERROR_FIRST || state == ERROR_LAST;

endmodule
