// 64x64 register file wrapper
module wcb_rf64x64 (
  input         clk,
  input         wr_en,
  input  [5:0]  wr_addr,
  input  [63:0] wr_data,
  input  [63:0] wr_mask,
  input         rd_en,
  input  [5:0]  rd_addr,
  output [63:0] rd_data
);

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask),
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data)
  );

endmodule
