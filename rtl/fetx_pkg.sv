package fetx_pkg;

  // sizing
  localparam int CLIENTS = 8;
  localparam int CLIENT_BITS = 6;

  // buffer
  localparam int BANKS = 8;
  localparam int BUFFER_BLOCKS = 2048;
  localparam int BLOCK_ADDR_BITS = 11;
  localparam int BANK_ROW_BITS = 8;
  localparam int MACRO_ADDR_BITS = 7;
  localparam int REGION_UNIT = 16;
  localparam int REGION_UNIT_BITS = 8;
  localparam int FILL_BITS = 12;
  localparam int PARTIAL_BITS = 5;
  localparam int START_BASE_BITS = 7;
  localparam int RA_DEPTH = 8;

  // blocks
  localparam int BLOCK_BITS = 65;
  localparam int WORD_BLOCKS = 8;
  localparam int CHARGE_BITS = 5;

  // calendar and walk
  localparam int INSTANCES = 4;
  localparam int INSTANCE_SLOTS = 20;
  localparam int SLOTS = 80;
  localparam int CAL_ENTRY_BITS = 8;
  localparam int WALK_WIDTH = 5;

  // lanes
  localparam int LANE_FIFO_BLOCKS = 64;
  localparam int LANE_FIFO_PTR_BITS = 7;
  localparam int LANE_START_FILL = 24;
  localparam int LANE_JOIN_LEAD = 15;
  localparam int WALK_PHASE_BLOCKS = INSTANCE_SLOTS / INSTANCES;
  localparam int LANE_BITS = 132;
  localparam logic [17:0] AM_PERIOD_RESET = 18'd163840;
  localparam logic [7:0] AM_LENGTH_RESET = 8'd10;

  // bus
  localparam int PAUSE_REACTION = 4;
  localparam int PAUSE_THRESHOLD = 112;

  // block type code carried to the lanes
  localparam logic [1:0] TYPE_PAYLOAD = 2'd0;
  localparam logic [1:0] TYPE_IDLE = 2'd1;
  localparam logic [1:0] TYPE_ERROR = 2'd2;

  // control block payloads
  localparam logic [63:0] IDLE_PAYLOAD = 64'h0000_0000_0000_001E;
  localparam logic [63:0] ERROR_PAYLOAD = 64'h3C78_F1E3_C78F_1E1E;
  localparam logic [63:0] START_PAYLOAD = 64'hD555_5555_5555_5578;

endpackage
