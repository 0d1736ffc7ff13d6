module fetx_sram_wrap
  import fetx_pkg::*;
(
  input  logic                       wr_clk,
  input  logic                       wr_en,
  input  logic [MACRO_ADDR_BITS-1:0] wr_addr,
  input  logic [BLOCK_BITS-2:0]      wr_data,
  input  logic                       rd_clk,
  input  logic                       rd_en,
  input  logic [MACRO_ADDR_BITS-1:0] rd_addr,
  output logic [BLOCK_BITS-2:0]      rd_data
);

  fakeregfile_128x64 u_macro (
    .rclk      (rd_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (wr_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ('1)
  );

endmodule
