module fetx_overhead
  import fetx_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,

  input  logic                            overhead_valid,
  input  logic [1:0]                      overhead_instance,
  input  logic [2:0]                      overhead_block,
  input  logic [4:0]                      overhead_frame,
  input  logic                            overhead_cal,

  input  logic [SLOTS*CAL_ENTRY_BITS-1:0] cal_a,
  input  logic [SLOTS*CAL_ENTRY_BITS-1:0] cal_b,
  input  logic [15:0]                     group_id,

  output logic [BLOCK_BITS-1:0]           overhead_data
);

  localparam int SLOT_BITS = 7;

  // calendar entries of slot f of the instance, for block 1
  logic [SLOT_BITS-1:0]            slot;
  logic [CAL_ENTRY_BITS-1:0]       lookup_a;
  logic [CAL_ENTRY_BITS-1:0]       lookup_b;

  logic                            built_valid;
  logic [1:0]                      built_instance;
  logic [2:0]                      built_block;
  logic                            built_multiframe;
  logic                            built_cal;
  logic [CAL_ENTRY_BITS-1:0]       entry_a;
  logic [CAL_ENTRY_BITS-1:0]       entry_b;

  // block contents and the running CRC of each instance's frame
  logic [INSTANCES-1:0][15:0]      crc_state;
  logic [15:0]                     crc_seed;
  logic [63:0]                     first_payload;
  logic [63:0]                     second_payload;
  logic [15:0]                     crc_first;
  logic [15:0]                     crc_second;
  logic [15:0]                     crc_final;

  assign slot = SLOT_BITS'(INSTANCE_SLOTS) * SLOT_BITS'(overhead_instance) + SLOT_BITS'(overhead_frame);

  always_comb begin
    lookup_a = '0;
    lookup_b = '0;
    for (int s = 0; s < SLOTS; s++) begin
      lookup_a = lookup_a | ({CAL_ENTRY_BITS{slot == SLOT_BITS'(s)}} & cal_a[s*CAL_ENTRY_BITS +: CAL_ENTRY_BITS]);
      lookup_b = lookup_b | ({CAL_ENTRY_BITS{slot == SLOT_BITS'(s)}} & cal_b[s*CAL_ENTRY_BITS +: CAL_ENTRY_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      built_valid <= 1'b0;
    else
      built_valid <= overhead_valid;
  end

  always_ff @(posedge clk) begin
    if (overhead_valid) begin
      built_instance <= overhead_instance;
      built_block <= overhead_block;
      built_multiframe <= overhead_frame[4];
      built_cal <= overhead_cal;
      entry_a <= overhead_frame < 5'(INSTANCE_SLOTS) ? lookup_a : '0;
      entry_b <= overhead_frame < 5'(INSTANCE_SLOTS) ? lookup_b : '0;
    end
  end

  assign first_payload = {16'h0000, 8'(built_instance) + 8'd1, 8'h05, group_id[15:8], group_id[7:0], 6'd0, built_multiframe, built_cal, 8'h4B};
  assign second_payload = {48'h0, entry_b, entry_a};
  assign crc_seed = crc_state[built_instance];

  fetx_crc16 #(.BYTES(7)) u_crc_first (
    .seed (16'hFFFF),
    .data (first_payload[63:8]),
    .crc  (crc_first)
  );

  fetx_crc16 #(.BYTES(8)) u_crc_second (
    .seed (crc_seed),
    .data (second_payload),
    .crc  (crc_second)
  );

  fetx_crc16 #(.BYTES(6)) u_crc_final (
    .seed (crc_seed),
    .data (48'h0),
    .crc  (crc_final)
  );

  always_ff @(posedge clk) begin
    if (built_valid) begin
      case (built_block)
        3'd0: begin
          overhead_data <= {1'b1, first_payload};
          crc_state[built_instance] <= crc_first;
        end
        3'd1: begin
          overhead_data <= {1'b0, second_payload};
          crc_state[built_instance] <= crc_second;
        end
        3'd2: overhead_data <= {1'b0, crc_final[7:0], crc_final[15:8], 48'h0};
        default: overhead_data <= '0;
      endcase
    end
  end

endmodule
