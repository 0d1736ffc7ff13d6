module fetx_read_path
  import fetx_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       ref_clk,
  input  logic                                       reset,
  input  logic                                       scan_en,

  input  logic [CLIENTS*7-1:0]                       region_base,
  input  logic [CLIENTS*REGION_UNIT_BITS-1:0]        region_size,
  input  logic [CLIENTS*FILL_BITS-1:0]               region_fill,
  input  logic [CLIENTS*PARTIAL_BITS-1:0]            region_partial,
  input  logic [CLIENTS*START_BASE_BITS-1:0]         region_start_base,
  output logic [CLIENTS-1:0]                         client_idle,
  input  logic                                       client_clear_valid,
  input  logic [CLIENT_BITS-1:0]                     client_clear_client,
  output logic                                       fetch_valid,
  output logic [CLIENT_BITS-1:0]                     fetch_client,
  output logic [3:0]                                 fetch_count,
  input  logic                                       flush_valid,
  input  logic [CLIENT_BITS-1:0]                     flush_client,
  output logic                                       flush_done,
  output logic                                       flush_ok,
  output logic                                       tail_back_valid,
  output logic [CLIENT_BITS-1:0]                     tail_back_client,

  output logic [BANKS-1:0]                           bank_rd_en,
  output logic [BANKS*BANK_ROW_BITS-1:0]             bank_rd_row,
  input  logic [BANKS*BLOCK_BITS-1:0]                bank_rd_data,

  input  logic [SLOTS*CAL_ENTRY_BITS-1:0]            cal_a,
  input  logic [SLOTS*CAL_ENTRY_BITS-1:0]            cal_b,
  input  logic                                       cal_select,
  output logic                                       cal_active,
  input  logic [9:0]                                 oh_period,
  input  logic [15:0]                                group_id,

  input  logic [INSTANCES-1:0]                       lane_enable,
  input  logic [INSTANCES*LANE_FIFO_PTR_BITS-1:0]    lane_free,
  input  logic [INSTANCES-1:0]                       lane_running,
  output logic [INSTANCES-1:0]                       lane_permit,
  output logic [INSTANCES*WALK_WIDTH-1:0]            lane_wr_valid,
  output logic [INSTANCES*WALK_WIDTH*2-1:0]          lane_wr_type,
  output logic [INSTANCES*WALK_WIDTH*BLOCK_BITS-1:0] lane_wr_data,

  output logic [WALK_WIDTH-1:0]                      out_valid,
  output logic [WALK_WIDTH*CLIENT_BITS-1:0]          out_client,
  output logic [WALK_WIDTH-1:0]                      underrun_valid,
  output logic [WALK_WIDTH*CLIENT_BITS-1:0]          underrun_client,

  output logic                                       ref_active
);

  // walk to decision
  logic                                    group_valid;
  logic [WALK_WIDTH-1:0]                   group_assigned;
  logic [WALK_WIDTH-1:0]                   group_overhead;
  logic [WALK_WIDTH-1:0][CLIENT_BITS-1:0]  group_client;
  logic [WALK_WIDTH-1:0][CLIENTS-1:0]      group_hit;
  logic [CLIENTS-1:0][2:0]                 group_wanted;
  logic [WALK_WIDTH-1:0][2:0]              group_rank;
  logic [WALK_WIDTH-1:0][WALK_WIDTH-1:0]   group_same;
  logic [1:0]                              group_instance;
  logic [2:0]                              group_split;
  logic [2:0]                              group_block;
  logic [4:0]                              group_frame;
  logic                                    group_cal;
  logic                                    take;
  logic                                    restart;
  logic [CLIENT_BITS-1:0]                  check_client;
  logic                                    check_busy;

  // decision and refill
  logic [CLIENTS-1:0]                      fill_nonzero;
  logic [CLIENTS-1:0]                      fill_mask;
  logic [CLIENTS-1:0]                      waiting;
  logic [CLIENTS-1:0]                      background;
  logic [CLIENTS-1:0][3:0]                 distance;
  logic                                    select_valid;
  logic [CLIENTS-1:0]                      select_client;
  logic [3:0]                              select_count;
  logic [CLIENT_BITS-1:0]                  select_number;
  logic                                    reserve_any;
  logic [WALK_WIDTH-1:0]                   winner;

  // refill to queues
  logic                                    write_valid;
  logic [CLIENTS-1:0]                      write_client;
  logic [BANKS-1:0]                        write_lane;

  // queue read
  logic [WALK_WIDTH-1:0][CLIENTS-1:0]      read_client;
  logic [WALK_WIDTH-1:0][RA_DEPTH-1:0]     read_lane;
  logic [WALK_WIDTH-1:0][CLIENTS-1:0]      end_client;
  logic [WALK_WIDTH-1:0][RA_DEPTH-1:0]     end_lane;
  logic [WALK_WIDTH-1:0]                   read_load;
  logic [WALK_WIDTH-1:0]                   read_end;
  logic [WALK_WIDTH-1:0][BLOCK_BITS-1:0]   read_data;

  // overhead
  logic                                    overhead_valid;
  logic [1:0]                              overhead_instance;
  logic [2:0]                              overhead_block;
  logic [4:0]                              overhead_frame;
  logic                                    overhead_cal;
  logic [BLOCK_BITS-1:0]                   overhead_data;

  // to the second select
  logic                                    emit_valid;
  logic [WALK_WIDTH-1:0][1:0]              emit_type;
  logic [WALK_WIDTH-1:0]                   emit_block;
  logic [WALK_WIDTH-1:0]                   emit_overhead;
  logic [WALK_WIDTH-1:0][CLIENT_BITS-1:0]  emit_client;
  logic [1:0]                              emit_instance;
  logic [2:0]                              emit_split;

  fetx_walk u_walk (
    .clk             (clk),
    .reset           (reset),
    .cal_a           (cal_a),
    .cal_b           (cal_b),
    .cal_select      (cal_select),
    .cal_active      (cal_active),
    .oh_period       (oh_period),
    .restart         (restart),
    .take            (take),
    .check_client    (check_client),
    .check_busy      (check_busy),
    .group_valid     (group_valid),
    .group_assigned  (group_assigned),
    .group_overhead  (group_overhead),
    .group_client    (group_client),
    .group_hit       (group_hit),
    .group_wanted    (group_wanted),
    .group_rank      (group_rank),
    .group_same      (group_same),
    .group_instance  (group_instance),
    .group_split     (group_split),
    .group_block     (group_block),
    .group_frame     (group_frame),
    .group_cal       (group_cal)
  );

  fetx_placement u_placement (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .group_valid         (group_valid),
    .group_assigned      (group_assigned),
    .group_overhead      (group_overhead),
    .group_client        (group_client),
    .group_hit           (group_hit),
    .group_wanted        (group_wanted),
    .group_rank          (group_rank),
    .group_same          (group_same),
    .group_instance      (group_instance),
    .group_split         (group_split),
    .group_block         (group_block),
    .group_frame         (group_frame),
    .group_cal           (group_cal),
    .take                (take),
    .restart             (restart),
    .check_client        (check_client),
    .check_busy          (check_busy),
    .lane_enable         (lane_enable),
    .lane_running        (lane_running),
    .lane_free           (lane_free),
    .lane_permit         (lane_permit),
    .region_fill         (region_fill),
    .region_partial      (region_partial),
    .region_start_base   (region_start_base),
    .fill_nonzero        (fill_nonzero),
    .fill_mask           (fill_mask),
    .waiting             (waiting),
    .background          (background),
    .distance            (distance),
    .select_valid        (select_valid),
    .select_client       (select_client),
    .select_count        (select_count),
    .select_number       (select_number),
    .reserve_any         (reserve_any),
    .winner              (winner),
    .client_idle         (client_idle),
    .client_clear_valid  (client_clear_valid),
    .client_clear_client (client_clear_client),
    .flush_valid         (flush_valid),
    .flush_client        (flush_client),
    .flush_done          (flush_done),
    .flush_ok            (flush_ok),
    .tail_back_valid     (tail_back_valid),
    .tail_back_client    (tail_back_client),
    .read_client         (read_client),
    .read_lane           (read_lane),
    .end_client          (end_client),
    .end_lane            (end_lane),
    .read_load           (read_load),
    .read_end            (read_end),
    .queue_end           (queue_end),
    .overhead_valid      (overhead_valid),
    .overhead_instance   (overhead_instance),
    .overhead_block      (overhead_block),
    .overhead_frame      (overhead_frame),
    .overhead_cal        (overhead_cal),
    .emit_valid          (emit_valid),
    .emit_type           (emit_type),
    .emit_block          (emit_block),
    .emit_overhead       (emit_overhead),
    .emit_client         (emit_client),
    .emit_instance       (emit_instance),
    .emit_split          (emit_split),
    .underrun_valid      (underrun_valid),
    .underrun_client     (underrun_client)
  );

  fetx_refill u_refill (
    .ref_clk             (ref_clk),
    .reset               (reset),
    .ref_active          (ref_active),
    .region_base         (region_base),
    .region_size         (region_size),
    .region_fill         (region_fill),
    .client_clear_valid  (client_clear_valid),
    .client_clear_client (client_clear_client),
    .distance            (distance),
    .fill_nonzero        (fill_nonzero),
    .fill_mask           (fill_mask),
    .deferred            (waiting),
    .background          (background),
    .group_hit           (group_hit),
    .reserve_any         (reserve_any),
    .winner              (winner),
    .select_valid        (select_valid),
    .select_client       (select_client),
    .select_count        (select_count),
    .select_number       (select_number),
    .fetch_valid         (fetch_valid),
    .fetch_client        (fetch_client),
    .fetch_count         (fetch_count),
    .bank_rd_en          (bank_rd_en),
    .bank_rd_row         (bank_rd_row),
    .write_valid         (write_valid),
    .write_client        (write_client),
    .write_lane          (write_lane)
  );

  logic [CLIENTS-1:0][RA_DEPTH-1:0] queue_end;

  fetx_queues u_queues (
    .clk           (clk),
    .ref_clk       (ref_clk),
    .write_valid   (write_valid),
    .write_client  (write_client),
    .write_lane    (write_lane),
    .bank_rd_data  (bank_rd_data),
    .read_client   (read_client),
    .read_lane     (read_lane),
    .end_client    (end_client),
    .end_lane      (end_lane),
    .read_load     (read_load),
    .read_end      (read_end),
    .queue_end     (queue_end),
    .read_data     (read_data)
  );

  fetx_overhead u_overhead (
    .clk               (clk),
    .reset             (reset),
    .overhead_valid    (overhead_valid),
    .overhead_instance (overhead_instance),
    .overhead_block    (overhead_block),
    .overhead_frame    (overhead_frame),
    .overhead_cal      (overhead_cal),
    .cal_a             (cal_a),
    .cal_b             (cal_b),
    .group_id          (group_id),
    .overhead_data     (overhead_data)
  );

  fetx_select u_select (
    .clk           (clk),
    .reset         (reset),
    .emit_valid    (emit_valid),
    .emit_type     (emit_type),
    .emit_block    (emit_block),
    .emit_overhead (emit_overhead),
    .emit_client   (emit_client),
    .emit_instance (emit_instance),
    .emit_split    (emit_split),
    .read_data     (read_data),
    .overhead_data (overhead_data),
    .lane_enable   (lane_enable),
    .lane_running  (lane_running),
    .lane_wr_valid (lane_wr_valid),
    .lane_wr_type  (lane_wr_type),
    .lane_wr_data  (lane_wr_data),
    .out_valid     (out_valid),
    .out_client    (out_client)
  );

endmodule
