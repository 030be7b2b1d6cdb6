// Lockstep pair of BIST controllers, the second with mutant 12, and the bus bits that must agree.
module mutant12_miter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start_tck,
  input  logic [9:0] fail_in
);

  logic        gold_hold;
  logic        gold_busy;
  logic        gold_done;
  logic [15:0] gold_ctl;
  logic [9:0]  gold_fail;
  logic        gate_hold;
  logic        gate_busy;
  logic        gate_done;
  logic [15:0] gate_ctl;
  logic [9:0]  gate_fail;
  logic        started = 1'b0;

  mbist gold (
    .clk       (clk),
    .rst_n     (rst_n),
    .start_tck (start_tck),
    .hold      (gold_hold),
    .busy      (gold_busy),
    .done      (gold_done),
    .bist_ctl  (gold_ctl),
    .fail_in   (fail_in),
    .fail      (gold_fail)
  );

  mbist_mutant gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .start_tck (start_tck),
    .hold      (gate_hold),
    .busy      (gate_busy),
    .done      (gate_done),
    .bist_ctl  (gate_ctl),
    .fail_in   (fail_in),
    .fail      (gate_fail)
  );

  // POWER-ON RESET
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The background bit (bist_ctl[13]) reaches only A_BIST_DIN and the collars' expected bit.
  // A macro takes A_BIST_DIN only in a BIST access and a collar compares only under check,
  // so the bit must agree only in those cycles.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assert (gold_hold == gate_hold);
      assert (gold_busy == gate_busy);
      assert (gold_done == gate_done);
      assert (gold_fail == gate_fail);
      assert (gold_ctl[15:14] == gate_ctl[15:14]);
      assert (gold_ctl[12:0] == gate_ctl[12:0]);
      if (gold_ctl[1] || gold_ctl[14]) begin
        assert (gold_ctl[13] == gate_ctl[13]);
      end
    end
  end

endmodule
