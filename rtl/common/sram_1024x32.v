// Single-port 1024x32 SRAM with the kit macro's BIST and delay pins tied off.
module sram_1024x32 (
  input  wire          clk,
  input  wire          enable,       // access this cycle
  input  wire          write,        // 1 write, 0 read
  input  wire [9:0]   addr,
  input  wire [31:0]  wdata,
  output wire [31:0]  rdata         // valid the cycle after a read
);

  RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (enable & write),
    .A_REN       (enable & ~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({10{1'b0}}),
    .A_BIST_DIN  ({32{1'b0}}),
    .A_BIST_BM   ({32{1'b0}})
  );

endmodule
