module fetx_queues
  import fetx_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 ref_clk,

  input  logic                                 write_valid,
  input  logic [CLIENTS-1:0]                   write_client,
  input  logic [BANKS-1:0]                     write_lane,
  input  logic [BANKS*BLOCK_BITS-1:0]          bank_rd_data,

  input  logic [WALK_WIDTH-1:0][CLIENTS-1:0]   read_client,
  input  logic [WALK_WIDTH-1:0][RA_DEPTH-1:0]  read_lane,
  input  logic [WALK_WIDTH-1:0][CLIENTS-1:0]   end_client,
  input  logic [WALK_WIDTH-1:0][RA_DEPTH-1:0]  end_lane,
  input  logic [WALK_WIDTH-1:0]                read_load,
  output logic [WALK_WIDTH-1:0]                read_end,
  output logic [CLIENTS-1:0][RA_DEPTH-1:0]     queue_end,
  output logic [WALK_WIDTH-1:0][BLOCK_BITS-1:0] read_data
);

  localparam int ENTRY_BITS = BLOCK_BITS + 1;

  // each entry keeps a flag for T, I and E blocks beside the block
  logic [CLIENTS-1:0][RA_DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [BANKS-1:0][ENTRY_BITS-1:0]                 arriving;
  logic [WALK_WIDTH-1:0][BLOCK_BITS-1:0]            selected;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [BLOCK_BITS-1:0] data;
      logic                  ending;
      data = bank_rd_data[b*BLOCK_BITS +: BLOCK_BITS];
      case (data[7:0])
        8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF, 8'h1E:
          ending = 1'b1;
        default:
          ending = 1'b0;
      endcase
      arriving[b] = {data[BLOCK_BITS-1] && ending, data};
    end
  end

  // bank b feeds lane b of every client
  always_ff @(posedge ref_clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      for (int l = 0; l < RA_DEPTH; l++) begin
        if (write_valid && write_client[c] && write_lane[l])
          entry[c][l] <= arriving[l];
      end
    end
  end

  for (genvar c = 0; c < CLIENTS; c++) begin : g_end
    for (genvar l = 0; l < RA_DEPTH; l++) begin : g_lane
      assign queue_end[c][l] = entry[c][l][BLOCK_BITS];
    end
  end

  // first select, still unless its position loads, so that the client and
  // lane of an idle slot do not sweep the entries through it
  always_comb begin
    for (int j = 0; j < WALK_WIDTH; j++) begin
      selected[j] = '0;
      read_end[j] = 1'b0;
      for (int c = 0; c < CLIENTS; c++) begin
        for (int l = 0; l < RA_DEPTH; l++) begin
          selected[j] = selected[j] | ({BLOCK_BITS{read_load[j] && read_client[j][c] && read_lane[j][l]}} & entry[c][l][BLOCK_BITS-1:0]);
          read_end[j] = read_end[j] | (end_client[j][c] && end_lane[j][l] && entry[c][l][BLOCK_BITS]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < WALK_WIDTH; j++) begin
      if (read_load[j])
        read_data[j] <= selected[j];
    end
  end

endmodule
