// Row buffer SRAM, 256 words of 32 bits, with its BIST port
module fcls_sram_256x32
  import fcls_pkg::*;
(
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout,
  input  bist_port_t  bist
);

  // the BIST port runs on the functional clock, so one clock tree serves both
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist.en),
    .A_BIST_MEN(bist.men),
    .A_BIST_WEN(bist.wen),
    .A_BIST_REN(bist.ren),
    .A_BIST_ADDR(bist.addr),
    .A_BIST_DIN(bist.din[31:0]),
    .A_BIST_BM({32{1'b1}})
  );

endmodule
