// SRAM macros as boxes with free outputs, for the mutant proofs
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input A_CLK, A_MEN, A_WEN, A_REN, input [7:0] A_ADDR, input [31:0] A_DIN, input A_DLY, output [31:0] A_DOUT,
  input [31:0] A_BM, input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, input [7:0] A_BIST_ADDR,
  input [31:0] A_BIST_DIN, A_BIST_BM,
  input B_CLK, B_MEN, B_WEN, B_REN, input [7:0] B_ADDR, input [31:0] B_DIN, input B_DLY, output [31:0] B_DOUT,
  input [31:0] B_BM, input B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, input [7:0] B_BIST_ADDR,
  input [31:0] B_BIST_DIN, B_BIST_BM);
endmodule
module RM_IHPSG13_2P_256x16_c2_bm_bist (
  input A_CLK, A_MEN, A_WEN, A_REN, input [7:0] A_ADDR, input [15:0] A_DIN, input A_DLY, output [15:0] A_DOUT,
  input [15:0] A_BM, input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, input [7:0] A_BIST_ADDR,
  input [15:0] A_BIST_DIN, A_BIST_BM,
  input B_CLK, B_MEN, B_WEN, B_REN, input [7:0] B_ADDR, input [15:0] B_DIN, input B_DLY, output [15:0] B_DOUT,
  input [15:0] B_BM, input B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, input [7:0] B_BIST_ADDR,
  input [15:0] B_BIST_DIN, B_BIST_BM);
endmodule
