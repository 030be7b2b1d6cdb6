// Bench model of the 512x64 SRAM macro: the kit's ports, with the shared body in tb/sram_model_body.svh.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input              A_CLK,
  input              A_MEN,
  input              A_WEN,
  input              A_REN,
  input  [8:0]    A_ADDR,
  input  [63:0]    A_DIN,
  input              A_DLY,
  output [63:0]    A_DOUT,
  input  [63:0]    A_BM,
  input              A_BIST_CLK,
  input              A_BIST_EN,
  input              A_BIST_MEN,
  input              A_BIST_WEN,
  input              A_BIST_REN,
  input  [8:0]    A_BIST_ADDR,
  input  [63:0]    A_BIST_DIN,
  input  [63:0]    A_BIST_BM
);

  localparam int WORDS = 512;
  localparam int BITS = 64;
  localparam int ADDR_BITS = 9;

`include "tb/sram_model_body.svh"

endmodule
