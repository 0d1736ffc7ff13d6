module fetx_regs
  import fetx_pkg::*;
(
  input  logic                              fab_clk,
  input  logic                              fab_reset,
  input  logic                              core_reset_in_fab,
  input  logic                              core_clk,
  input  logic                              cnt_clk,
  input  logic                              core_reset,
  input  logic                              scan_en,

  input  logic                              ahb_hsel,
  input  logic [15:0]                       ahb_haddr,
  input  logic [1:0]                        ahb_htrans,
  input  logic                              ahb_hwrite,
  input  logic [2:0]                        ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                        ahb_hburst,
  input  logic [3:0]                        ahb_hprot,
  input  logic [31:0]                       ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                              ahb_hready,
  output logic                              ahb_hreadyout,
  output logic                              ahb_hresp,
  output logic [31:0]                       ahb_hrdata,

  output logic [SLOTS*CAL_ENTRY_BITS-1:0]   cal_a,
  output logic [SLOTS*CAL_ENTRY_BITS-1:0]   cal_b,
  output logic                              cal_select,
  input  logic                              cal_active,
  output logic [INSTANCES-1:0]              lane_enable,
  output logic [9:0]                        oh_period,
  output logic [17:0]                       am_period,
  output logic [7:0]                        am_length,
  output logic [15:0]                       group_id,
  output logic [11:0]                       delete_threshold,
  input  logic [INSTANCES-1:0]              lane_fifo_reset,
  input  logic [INSTANCES-1:0]              lane_underrun_seen,

  output logic                              region_wr_valid,
  output logic [CLIENT_BITS-1:0]            region_wr_client,
  output logic [6:0]                        region_wr_base,
  output logic [REGION_UNIT_BITS-1:0]       region_wr_size,
  input  logic                              region_wr_done,
  input  logic                              region_wr_ok,
  output logic                              flush_valid,
  output logic [CLIENT_BITS-1:0]            flush_client,
  input  logic                              flush_done,
  input  logic                              flush_ok,
  input  logic [CLIENTS*FILL_BITS-1:0]      region_fill,
  input  logic [CLIENTS-1:0]                client_idle,
  input  logic [CLIENTS-1:0]                region_damaged,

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
  output logic                              cnt_active
);

  localparam int REQUEST_BITS = 30;
  localparam int RESPONSE_BITS = 33;

  // fabric side
  logic        launch;
  logic        abort;
  logic        fab_request_write;
  logic [1:0]  fab_request_target;
  logic [8:0]  fab_request_index;
  logic [17:0] fab_request_data;
  logic        handshake_idle;
  logic        handshake_done;
  logic        fab_response_error;
  logic [31:0] fab_response_data;

  fetx_ahb_slave u_ahb_slave (
    .clk            (fab_clk),
    .reset          (fab_reset),
    .core_in_reset  (core_reset_in_fab),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata[17:0]),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .launch         (launch),
    .abort          (abort),
    .request_write  (fab_request_write),
    .request_target (fab_request_target),
    .request_index  (fab_request_index),
    .request_data   (fab_request_data),
    .handshake_idle (handshake_idle),
    .handshake_done (handshake_done),
    .response_error (fab_response_error),
    .response_data  (fab_response_data)
  );

  // crossing
  logic        request_valid;
  logic        request_write;
  logic [1:0]  request_target;
  logic [8:0]  request_index;
  logic [17:0] request_data;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_data;

  fetx_reg_handshake #(
    .REQUEST_BITS  (REQUEST_BITS),
    .RESPONSE_BITS (RESPONSE_BITS)
  ) u_handshake (
    .fab_clk             (fab_clk),
    .fab_reset           (fab_reset),
    .launch              (launch),
    .abort               (abort),
    .fab_request         ({fab_request_write, fab_request_target, fab_request_index, fab_request_data}),
    .fab_idle            (handshake_idle),
    .fab_done            (handshake_done),
    .fab_response        ({fab_response_error, fab_response_data}),
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .core_request_valid  (request_valid),
    .core_request        ({request_write, request_target, request_index, request_data}),
    .core_response_valid (response_valid),
    .core_response       ({response_error, response_data})
  );

  // core side
  logic                   counter_read_valid;
  logic [CLIENT_BITS-1:0] counter_read_client;
  logic [1:0]             counter_read_kind;
  logic                   counter_read_other;
  logic [31:0]            counter_data;

  fetx_core_regs u_core_regs (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .request_valid       (request_valid),
    .request_write       (request_write),
    .request_target      (request_target),
    .request_index       (request_index),
    .request_data        (request_data),
    .response_valid      (response_valid),
    .response_error      (response_error),
    .response_data       (response_data),
    .cal_a               (cal_a),
    .cal_b               (cal_b),
    .cal_select          (cal_select),
    .cal_active          (cal_active),
    .lane_enable         (lane_enable),
    .oh_period           (oh_period),
    .am_period           (am_period),
    .am_length           (am_length),
    .group_id            (group_id),
    .delete_threshold    (delete_threshold),
    .lane_fifo_reset     (lane_fifo_reset),
    .lane_underrun_seen  (lane_underrun_seen),
    .region_wr_valid     (region_wr_valid),
    .region_wr_client    (region_wr_client),
    .region_wr_base      (region_wr_base),
    .region_wr_size      (region_wr_size),
    .region_wr_done      (region_wr_done),
    .region_wr_ok        (region_wr_ok),
    .flush_valid         (flush_valid),
    .flush_client        (flush_client),
    .flush_done          (flush_done),
    .flush_ok            (flush_ok),
    .region_fill         (region_fill),
    .client_idle         (client_idle),
    .region_damaged      (region_damaged),
    .counter_read_valid  (counter_read_valid),
    .counter_read_client (counter_read_client),
    .counter_read_kind   (counter_read_kind),
    .counter_read_other  (counter_read_other),
    .counter_data        (counter_data)
  );

  fetx_counters u_counters (
    .core_clk        (core_clk),
    .cnt_clk         (cnt_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .drop_valid      (drop_valid),
    .drop_client     (drop_client),
    .drop_other      (drop_other),
    .frame_valid     (frame_valid),
    .frame_client    (frame_client),
    .frame_count     (frame_count),
    .out_valid       (out_valid),
    .out_client      (out_client),
    .underrun_valid  (underrun_valid),
    .underrun_client (underrun_client),
    .read_valid      (counter_read_valid),
    .read_client     (counter_read_client),
    .read_kind       (counter_read_kind),
    .read_other      (counter_read_other),
    .read_data       (counter_data),
    .active          (cnt_active)
  );

endmodule
