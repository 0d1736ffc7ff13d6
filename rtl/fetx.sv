module fetx
  import fetx_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                phy_tx_clk,
  input  logic                phy_rst_n,
  input  logic                fab_clk,
  input  logic                fab_rst_n,

  input  logic                scan_clk,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out,

  input  logic                mac_valid,
  output logic                mac_ready,
  input  logic [5:0]          mac_client,
  input  logic [511:0]        mac_data,
  input  logic [5:0]          mac_empty,
  input  logic [1:0]          mac_start,
  input  logic [11:0]         mac_start_pos,
  input  logic [1:0]          mac_end,
  input  logic [11:0]         mac_end_pos,
  input  logic [1:0]          mac_err,
  output logic [CLIENTS-1:0]  mac_pause,

  input  logic                ahb_hsel,
  input  logic [15:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic [2:0]          ahb_hburst,
  input  logic [3:0]          ahb_hprot,
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic                ahb_hreadyout,
  output logic                ahb_hresp,
  output logic [31:0]         ahb_hrdata,

  output logic [LANE_BITS-1:0] lane0_data,
  output logic                lane0_valid,
  output logic                lane0_clk,
  output logic [LANE_BITS-1:0] lane1_data,
  output logic                lane1_valid,
  output logic                lane1_clk,
  output logic [LANE_BITS-1:0] lane2_data,
  output logic                lane2_valid,
  output logic                lane2_clk,
  output logic [LANE_BITS-1:0] lane3_data,
  output logic                lane3_valid,
  output logic                lane3_clk
);

  // chains are stitched after placement
  assign scan_out = '0;

  // clocks and resets
  logic core_root_clk;
  logic enc_clk;
  logic wr_clk;
  logic ref_clk;
  logic cnt_clk;
  logic phy_root_clk;
  logic fab_root_clk;
  logic [INSTANCES-1:0] lane_clk;
  logic core_reset;
  logic phy_reset;
  logic fab_reset;
  logic core_reset_in_fab;
  logic core_reset_held;
  logic enc_active;
  logic wr_active;
  logic ref_active;
  logic cnt_active;
  logic [INSTANCES-1:0] lane_enable;
  logic [INSTANCES-1:0] lane_reset;

  fetx_clock_reset u_clock_reset (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .phy_tx_clk        (phy_tx_clk),
    .phy_rst_n         (phy_rst_n),
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_n),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .enc_active        (enc_active),
    .wr_active         (wr_active),
    .ref_active        (ref_active),
    .cnt_active        (cnt_active),
    .lane_enable       (lane_enable),
    .core_root_clk     (core_root_clk),
    .enc_clk           (enc_clk),
    .wr_clk            (wr_clk),
    .ref_clk           (ref_clk),
    .cnt_clk           (cnt_clk),
    .phy_root_clk      (phy_root_clk),
    .fab_root_clk      (fab_root_clk),
    .lane_clk          (lane_clk),
    .core_reset        (core_reset),
    .phy_reset         (phy_reset),
    .fab_reset         (fab_reset),
    .core_reset_in_fab (core_reset_in_fab),
    .core_reset_held   (core_reset_held),
    .lane_reset        (lane_reset)
  );

  // ingress to encoder
  logic                        seg_valid;
  logic                        seg_ready;
  logic [CLIENT_BITS-1:0]      seg_client;
  logic [511:0]                seg_data;
  logic [5:0]                  seg_empty;
  logic [1:0]                  seg_start;
  logic [11:0]                 seg_start_pos;
  logic [1:0]                  seg_end;
  logic [11:0]                 seg_end_pos;
  logic [1:0]                  seg_err;
  logic                        seg_close;
  logic [CHARGE_BITS-1:0]      seg_charge;

  // charges and region state
  logic                        charge_valid;
  logic [CLIENT_BITS-1:0]      charge_client;
  logic [CHARGE_BITS-1:0]      charge_blocks;
  logic [CLIENTS*FILL_BITS-1:0] region_free;
  logic [CLIENTS-1:0]          region_open;
  logic [CLIENTS-1:0]          region_damaged;

  // events for the counters
  logic                        drop_valid;
  logic [CLIENT_BITS-1:0]      drop_client;
  logic                        drop_other;
  logic                        frame_valid;
  logic [CLIENT_BITS-1:0]      frame_client;
  logic [1:0]                  frame_count;

  fetx_ingress u_ingress (
    .clk             (enc_clk),
    .free_clk        (core_root_clk),
    .reset           (core_reset),
    .mac_valid       (mac_valid),
    .mac_ready       (mac_ready),
    .mac_client      (mac_client),
    .mac_data        (mac_data),
    .mac_empty       (mac_empty),
    .mac_start       (mac_start),
    .mac_start_pos   (mac_start_pos),
    .mac_end         (mac_end),
    .mac_end_pos     (mac_end_pos),
    .mac_err         (mac_err),
    .mac_pause       (mac_pause),
    .region_free     (region_free),
    .region_open     (region_open),
    .charge_valid    (charge_valid),
    .charge_client   (charge_client),
    .charge_blocks   (charge_blocks),
    .seg_valid       (seg_valid),
    .seg_ready       (seg_ready),
    .seg_client      (seg_client),
    .seg_data        (seg_data),
    .seg_empty       (seg_empty),
    .seg_start       (seg_start),
    .seg_start_pos   (seg_start_pos),
    .seg_end         (seg_end),
    .seg_end_pos     (seg_end_pos),
    .seg_err         (seg_err),
    .seg_close       (seg_close),
    .seg_charge      (seg_charge),
    .drop_valid      (drop_valid),
    .drop_client     (drop_client),
    .drop_other      (drop_other),
    .frame_valid     (frame_valid),
    .frame_client    (frame_client),
    .frame_count     (frame_count),
    .damaged         (region_damaged),
    .active          (enc_active)
  );

  // encoder to writer
  logic                          word_valid;
  logic [CLIENT_BITS-1:0]        word_client;
  logic [WORD_BLOCKS*BLOCK_BITS-1:0] word_blocks;
  logic [3:0]                    word_count;
  logic [WORD_BLOCKS-1:0]        word_deletable;
  logic                          word_last;
  logic [CHARGE_BITS-1:0]        word_charge;

  fetx_encoder u_encoder (
    .clk             (enc_clk),
    .reset           (core_reset),
    .seg_valid       (seg_valid),
    .seg_ready       (seg_ready),
    .seg_client      (seg_client),
    .seg_data        (seg_data),
    .seg_empty       (seg_empty),
    .seg_start       (seg_start),
    .seg_start_pos   (seg_start_pos),
    .seg_end         (seg_end),
    .seg_end_pos     (seg_end_pos),
    .seg_err         (seg_err),
    .seg_close       (seg_close),
    .seg_charge      (seg_charge),
    .word_valid      (word_valid),
    .word_client     (word_client),
    .word_blocks     (word_blocks),
    .word_count      (word_count),
    .word_deletable  (word_deletable),
    .word_last       (word_last),
    .word_charge     (word_charge)
  );

  // configuration from the registers
  logic [11:0]                   delete_threshold;
  logic                          region_wr_valid;
  logic [CLIENT_BITS-1:0]        region_wr_client;
  logic [6:0]                    region_wr_base;
  logic [REGION_UNIT_BITS-1:0]   region_wr_size;
  logic                          region_wr_done;
  logic                          region_wr_ok;
  logic                          flush_valid;
  logic [CLIENT_BITS-1:0]        flush_client;
  logic                          flush_done;
  logic                          flush_ok;

  // region state shared with the read path
  logic [CLIENTS*7-1:0]          region_base;
  logic [CLIENTS*REGION_UNIT_BITS-1:0] region_size;
  logic [CLIENTS*FILL_BITS-1:0]  region_fill;
  logic [CLIENTS*PARTIAL_BITS-1:0] region_partial;
  logic [CLIENTS*START_BASE_BITS-1:0] region_start_base;
  logic [CLIENTS-1:0]            client_idle;
  logic                          client_clear_valid;
  logic [CLIENT_BITS-1:0]        client_clear_client;
  logic                          fetch_valid;
  logic [CLIENT_BITS-1:0]        fetch_client;
  logic [3:0]                    fetch_count;
  logic                          tail_back_valid;
  logic [CLIENT_BITS-1:0]        tail_back_client;

  // bank ports
  logic [BANKS-1:0]              bank_wr_en;
  logic [BANKS*BANK_ROW_BITS-1:0] bank_wr_row;
  logic [BANKS*BLOCK_BITS-1:0]   bank_wr_data;
  logic [BANKS-1:0]              bank_rd_en;
  logic [BANKS*BANK_ROW_BITS-1:0] bank_rd_row;
  logic [BANKS*BLOCK_BITS-1:0]   bank_rd_data;

  fetx_writer u_writer (
    .clk                 (wr_clk),
    .free_clk            (core_root_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .word_valid          (word_valid),
    .word_client         (word_client),
    .word_blocks         (word_blocks),
    .word_count          (word_count),
    .word_deletable      (word_deletable),
    .word_last           (word_last),
    .word_charge         (word_charge),
    .charge_valid        (charge_valid),
    .charge_client       (charge_client),
    .charge_blocks       (charge_blocks),
    .ingress_active      (enc_active),
    .delete_threshold    (delete_threshold),
    .region_wr_valid     (region_wr_valid),
    .region_wr_client    (region_wr_client),
    .region_wr_base      (region_wr_base),
    .region_wr_size      (region_wr_size),
    .region_wr_done      (region_wr_done),
    .region_wr_ok        (region_wr_ok),
    .client_idle         (client_idle),
    .client_clear_valid  (client_clear_valid),
    .client_clear_client (client_clear_client),
    .fetch_valid         (fetch_valid),
    .fetch_client        (fetch_client),
    .fetch_count         (fetch_count),
    .tail_back_valid     (tail_back_valid),
    .tail_back_client    (tail_back_client),
    .region_free         (region_free),
    .region_open         (region_open),
    .region_base         (region_base),
    .region_size         (region_size),
    .region_fill         (region_fill),
    .region_partial      (region_partial),
    .region_start_base   (region_start_base),
    .bank_wr_en          (bank_wr_en),
    .bank_wr_row         (bank_wr_row),
    .bank_wr_data        (bank_wr_data),
    .active              (wr_active)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    fetx_sram_bank u_bank (
      .wr_clk   (wr_clk),
      .rd_clk   (ref_clk),
      .wr_en    (bank_wr_en[b]),
      .wr_row   (bank_wr_row[b*BANK_ROW_BITS +: BANK_ROW_BITS]),
      .wr_data  (bank_wr_data[b*BLOCK_BITS +: BLOCK_BITS]),
      .rd_en    (bank_rd_en[b]),
      .rd_row   (bank_rd_row[b*BANK_ROW_BITS +: BANK_ROW_BITS]),
      .rd_data  (bank_rd_data[b*BLOCK_BITS +: BLOCK_BITS])
    );
  end

  // calendars and walk settings
  logic [SLOTS*CAL_ENTRY_BITS-1:0] cal_a;
  logic [SLOTS*CAL_ENTRY_BITS-1:0] cal_b;
  logic                          cal_select;
  logic                          cal_active;
  logic [9:0]                    oh_period;
  logic [15:0]                   group_id;

  // lane FIFO write side
  logic [INSTANCES*WALK_WIDTH-1:0]            lane_wr_valid;
  logic [INSTANCES*WALK_WIDTH*2-1:0]          lane_wr_type;
  logic [INSTANCES*WALK_WIDTH*BLOCK_BITS-1:0] lane_wr_data;
  logic [INSTANCES*LANE_FIFO_PTR_BITS-1:0]    lane_free;
  logic [INSTANCES-1:0]                       lane_running;
  logic [INSTANCES-1:0]                       lane_permit;

  // placement events for the counters
  logic [WALK_WIDTH-1:0]                      out_valid;
  logic [WALK_WIDTH*CLIENT_BITS-1:0]          out_client;
  logic [WALK_WIDTH-1:0]                      underrun_valid;
  logic [WALK_WIDTH*CLIENT_BITS-1:0]          underrun_client;

  fetx_read_path u_read_path (
    .clk                 (core_root_clk),
    .ref_clk             (ref_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .region_base         (region_base),
    .region_size         (region_size),
    .region_fill         (region_fill),
    .region_partial      (region_partial),
    .region_start_base   (region_start_base),
    .client_idle         (client_idle),
    .client_clear_valid  (client_clear_valid),
    .client_clear_client (client_clear_client),
    .fetch_valid         (fetch_valid),
    .fetch_client        (fetch_client),
    .fetch_count         (fetch_count),
    .flush_valid         (flush_valid),
    .flush_client        (flush_client),
    .flush_done          (flush_done),
    .flush_ok            (flush_ok),
    .tail_back_valid     (tail_back_valid),
    .tail_back_client    (tail_back_client),
    .bank_rd_en          (bank_rd_en),
    .bank_rd_row         (bank_rd_row),
    .bank_rd_data        (bank_rd_data),
    .cal_a               (cal_a),
    .cal_b               (cal_b),
    .cal_select          (cal_select),
    .cal_active          (cal_active),
    .oh_period           (oh_period),
    .group_id            (group_id),
    .lane_enable         (lane_enable),
    .lane_free           (lane_free),
    .lane_running        (lane_running),
    .lane_permit         (lane_permit),
    .lane_wr_valid       (lane_wr_valid),
    .lane_wr_type        (lane_wr_type),
    .lane_wr_data        (lane_wr_data),
    .out_valid           (out_valid),
    .out_client          (out_client),
    .underrun_valid      (underrun_valid),
    .underrun_client     (underrun_client),
    .ref_active          (ref_active)
  );

  // lanes
  logic [17:0] am_period;
  logic [7:0]  am_length;
  logic        am_gap;
  logic [INSTANCES-1:0] lane_fifo_reset_core;
  logic [INSTANCES-1:0] lane_underrun_seen;
  logic [INSTANCES*LANE_BITS-1:0] lane_data_bus;
  logic [INSTANCES-1:0] lane_valid_bus;
  logic [INSTANCES-1:0] lane_clk_bus;

  fetx_am_gap u_am_gap (
    .core_clk    (core_root_clk),
    .core_reset  (core_reset),
    .core_held   (core_reset_held),
    .core_period (am_period),
    .core_length (am_length),
    .clk         (phy_root_clk),
    .reset       (phy_reset),
    .scan_en     (scan_en),
    .gap         (am_gap)
  );

  for (genvar n = 0; n < INSTANCES; n++) begin : g_lane
    logic                          rd_valid;
    logic                          rd_ready;
    logic [2*BLOCK_BITS-1:0]       rd_data;
    logic [3:0]                    rd_type;

    fetx_lane_fifo u_fifo (
      .wr_clk        (core_root_clk),
      .wr_reset      (core_reset),
      .rd_clk        (lane_clk[n]),
      .rd_reset      (lane_reset[n]),
      .scan_en       (scan_en),
      .wr_valid      (lane_wr_valid[n*WALK_WIDTH +: WALK_WIDTH]),
      .wr_type       (lane_wr_type[n*WALK_WIDTH*2 +: WALK_WIDTH*2]),
      .wr_data       (lane_wr_data[n*WALK_WIDTH*BLOCK_BITS +: WALK_WIDTH*BLOCK_BITS]),
      .wr_free       (lane_free[n*LANE_FIFO_PTR_BITS +: LANE_FIFO_PTR_BITS]),
      .wr_running    (lane_running[n]),
      .rd_ready      (rd_ready),
      .rd_valid      (rd_valid),
      .rd_data       (rd_data),
      .rd_type       (rd_type)
    );

    fetx_lane_launch u_launch (
      .clk           (lane_clk[n]),
      .reset         (lane_reset[n]),
      .gap           (am_gap),
      .permit        (lane_permit[n]),
      .fifo_valid    (rd_valid),
      .fifo_ready    (rd_ready),
      .fifo_data     (rd_data),
      .fifo_type     (rd_type),
      .underrun_seen (lane_underrun_seen[n]),
      .lane_data     (lane_data_bus[n*LANE_BITS +: LANE_BITS]),
      .lane_valid    (lane_valid_bus[n]),
      .lane_clk      (lane_clk_bus[n])
    );

    assign lane_fifo_reset_core[n] = !lane_running[n];
  end

  assign lane0_data  = lane_data_bus[0*LANE_BITS +: LANE_BITS];
  assign lane1_data  = lane_data_bus[1*LANE_BITS +: LANE_BITS];
  assign lane2_data  = lane_data_bus[2*LANE_BITS +: LANE_BITS];
  assign lane3_data  = lane_data_bus[3*LANE_BITS +: LANE_BITS];
  assign lane0_valid = lane_valid_bus[0];
  assign lane1_valid = lane_valid_bus[1];
  assign lane2_valid = lane_valid_bus[2];
  assign lane3_valid = lane_valid_bus[3];
  assign lane0_clk   = lane_clk_bus[0];
  assign lane1_clk   = lane_clk_bus[1];
  assign lane2_clk   = lane_clk_bus[2];
  assign lane3_clk   = lane_clk_bus[3];

  // registers
  fetx_regs u_regs (
    .fab_clk             (fab_root_clk),
    .fab_reset           (fab_reset),
    .core_reset_in_fab   (core_reset_in_fab),
    .core_clk            (core_root_clk),
    .cnt_clk             (cnt_clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hburst          (ahb_hburst),
    .ahb_hprot           (ahb_hprot),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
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
    .lane_fifo_reset     (lane_fifo_reset_core),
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
    .drop_valid          (drop_valid),
    .drop_client         (drop_client),
    .drop_other          (drop_other),
    .frame_valid         (frame_valid),
    .frame_client        (frame_client),
    .frame_count         (frame_count),
    .out_valid           (out_valid),
    .out_client          (out_client),
    .underrun_valid      (underrun_valid),
    .underrun_client     (underrun_client),
    .cnt_active          (cnt_active)
  );

endmodule
