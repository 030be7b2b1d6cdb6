// BIST port of mbist, where every check must come two cycles after a read.
module mbist_reads (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start_tck,
  input  logic [9:0] fail_in
);

  logic [15:0] bist_ctl;
  logic        check_ok;

  mbist u_mbist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start_tck (start_tck),
    .hold      (),
    .busy      (),
    .done      (),
    .bist_ctl  (bist_ctl),
    .fail_in   (fail_in),
    .fail      ()
  );

  mutant94_reads u_reads (
    .clk      (clk),
    .rst_n    (rst_n),
    .bist_ctl (bist_ctl),
    .check_ok (check_ok)
  );

  always_comb begin
    assert (check_ok);
  end

endmodule
