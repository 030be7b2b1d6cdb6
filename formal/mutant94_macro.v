// Read port of the 512 x 32 SRAM macro as the kit's behavioural model gives it, with the array word free.
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  // The proof exposes this as an input shared by both copies. That stands for the array as
  // long as both copies make the same accesses with the same write data, which it asserts.
  wire [31:0] array_word;
  reg  [31:0] dr_r;

  wire        men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [31:0] din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] bm = A_BIST_EN ? A_BIST_BM : A_BM;

  // WRITE-THROUGH AND READ
  always @(posedge A_CLK) begin
    if (men && wen) begin
      if (ren) begin
        dr_r <= (array_word & ~bm) | (din & bm);
      end
    end else if (men && ren) begin
      dr_r <= array_word;
    end
  end

  assign A_DOUT = dr_r;

endmodule
