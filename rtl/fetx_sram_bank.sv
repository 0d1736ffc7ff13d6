module fetx_sram_bank
  import fetx_pkg::*;
(
  input  logic                     wr_clk,
  input  logic                     rd_clk,
  input  logic                     wr_en,
  input  logic [BANK_ROW_BITS-1:0] wr_row,
  input  logic [BLOCK_BITS-1:0]    wr_data,
  input  logic                     rd_en,
  input  logic [BANK_ROW_BITS-1:0] rd_row,
  output logic [BLOCK_BITS-1:0]    rd_data
);

  localparam int ROWS = 1 << BANK_ROW_BITS;
  localparam int PAYLOAD_BITS = BLOCK_BITS - 1;

  logic [1:0]              macro_wr_en;
  logic [1:0]              macro_rd_en;
  logic [PAYLOAD_BITS-1:0] macro_data [2];
  logic [ROWS-1:0]         flags;
  logic                    rd_macro;
  logic                    rd_flag;
  logic [BANK_ROW_BITS-1:0] rd_flag_row;

  // even rows in macro 0, odd rows in macro 1
  assign macro_wr_en = {wr_en && wr_row[0], wr_en && !wr_row[0]};
  assign macro_rd_en = {rd_en && rd_row[0], rd_en && !rd_row[0]};

  for (genvar m = 0; m < 2; m++) begin : g_macro
    fetx_sram_wrap u_sram (
      .wr_clk  (wr_clk),
      .wr_en   (macro_wr_en[m]),
      .wr_addr (wr_row[BANK_ROW_BITS-1:1]),
      .wr_data (wr_data[PAYLOAD_BITS-1:0]),
      .rd_clk  (rd_clk),
      .rd_en   (macro_rd_en[m]),
      .rd_addr (rd_row[BANK_ROW_BITS-1:1]),
      .rd_data (macro_data[m])
    );
  end

  // control flags
  always_ff @(posedge wr_clk) begin
    if (wr_en)
      flags[wr_row] <= wr_data[PAYLOAD_BITS];
  end

  // the flag is read from the registered row beside the macro read, since the
  // row arrives late in the address cycle. no write reaches a row between its
  // fetch and the capture of its data
  always_ff @(posedge rd_clk) begin
    if (rd_en)
      rd_flag_row <= rd_row;
  end

  assign rd_macro = rd_flag_row[0];
  assign rd_flag = flags[rd_flag_row];

  assign rd_data = {rd_flag, macro_data[rd_macro]};

endmodule
