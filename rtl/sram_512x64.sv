// Single-port 512-word by 64-bit SRAM with registered inputs, registered read data and a BIST collar.
module sram_512x64 (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          men,       // access in this cycle
  input  logic          wen,       // write, else read
  input  logic [8:0]    addr,
  input  logic [63:0]   wdata,
  output logic [63:0]   rdata,     // third cycle after the access
  input  logic [15:0]   bist_ctl,
  output logic          bist_fail
);

  logic       men_q;
  logic       wen_q;
  logic [8:0] addr_q;
  logic [63:0] wdata_q;
  logic [63:0] dout;
  logic [63:0] dout_q;
  logic       bist_en_q;
  logic       bist_men_q;
  logic       bist_wen_q;
  logic       bist_ren_q;
  logic [8:0] bist_addr_q;
  logic [7:0] bist_data_q;     // one copy per eight A_BIST_DIN pins
  logic [63:0] bist_din;
  logic       bist_check_q;
  logic       bist_expect_q;
  logic       bist_clear_q;

  // INPUT REGISTERS
  // Keep stops synthesis from merging these with the equal registers of the other wrappers,
  // which share the BIST controls and often the address and data. Every macro's inputs must
  // come from registers beside it, since the macros are spread over the die.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
      bist_en_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_addr_q <= '0;
    end else begin
      men_q <= men;
      wen_q <= wen;
      addr_q <= addr;
      wdata_q <= wdata;
      bist_en_q <= bist_ctl[0];
      bist_men_q <= bist_ctl[1];
      bist_wen_q <= bist_ctl[2];
      bist_ren_q <= bist_ctl[3];
      bist_addr_q <= bist_ctl[12:4];
    end
  end

  // COMPARE CONTROLS
  // Keep stops synthesis from merging these with their twins in the other wrappers, so that
  // each wrapper's compare is controlled from registers beside it.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_check_q <= 1'b0;
    end else begin
      bist_check_q <= bist_ctl[14];
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_clear_q <= 1'b0;
    end else begin
      bist_clear_q <= bist_ctl[15];
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_expect_q <= 1'b0;
    end else begin
      bist_expect_q <= bist_ctl[13];
    end
  end

  // BACKGROUND BIT COPIES
  // One copy drives eight A_BIST_DIN pins, the kit's fanout limit, so that no repair tree is
  // built. Keep stops synthesis from merging the equal registers back into one.

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_data_q[0] <= 1'b0;
    end else begin
      bist_data_q[0] <= bist_ctl[13];
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_data_q[1] <= 1'b0;
    end else begin
      bist_data_q[1] <= bist_ctl[13];
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_data_q[2] <= 1'b0;
    end else begin
      bist_data_q[2] <= bist_ctl[13];
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_data_q[3] <= 1'b0;
    end else begin
      bist_data_q[3] <= bist_ctl[13];
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_data_q[4] <= 1'b0;
    end else begin
      bist_data_q[4] <= bist_ctl[13];
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_data_q[5] <= 1'b0;
    end else begin
      bist_data_q[5] <= bist_ctl[13];
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_data_q[6] <= 1'b0;
    end else begin
      bist_data_q[6] <= bist_ctl[13];
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_data_q[7] <= 1'b0;
    end else begin
      bist_data_q[7] <= bist_ctl[13];
    end
  end

  assign bist_din = {{8{bist_data_q[7]}}, {8{bist_data_q[6]}}, {8{bist_data_q[5]}}, {8{bist_data_q[4]}},
                     {8{bist_data_q[3]}}, {8{bist_data_q[2]}}, {8{bist_data_q[1]}}, {8{bist_data_q[0]}}};

  // MACRO
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (men_q & wen_q),
    .A_REN       (men_q & ~wen_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_men_q),
    .A_BIST_WEN  (bist_wen_q),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // READ DATA
  // The capture register takes A_DOUT with no logic in between, because the slow-corner
  // access leaves about 1 ns of the cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_q <= '0;
    end else begin
      dout_q <= dout;
    end
  end

  // Scan capture never reads the array: test mode returns the registered write data.
  assign rdata = test_mode ? wdata_q : dout_q;

  // BIST COMPARE
  mbist_collar #(
    .WIDTH (64)
  ) u_collar (
    .clk        (clk),
    .rst_n      (rst_n),
    .check      (bist_check_q),
    .clear      (bist_clear_q),
    .expect_bit (bist_expect_q),
    .dout       (dout_q),
    .fail       (bist_fail)
  );

endmodule
