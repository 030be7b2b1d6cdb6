// One 512 x 32 wrapper in test mode, its other inputs free and its checks two cycles after a BIST read.
module mutant94_wrapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        men,
  input  logic        wen,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  input  logic [15:0] bist_ctl,
  output logic [31:0] rdata,
  output logic        bist_fail
);

  logic check_ok;

  `WRAPPER u_sram (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .men       (men),
    .wen       (wen),
    .addr      (addr),
    .wdata     (wdata),
    .rdata     (rdata),
    .bist_ctl  (bist_ctl),
    .bist_fail (bist_fail)
  );

  mutant94_reads u_reads (
    .clk      (clk),
    .rst_n    (rst_n),
    .bist_ctl (bist_ctl),
    .check_ok (check_ok)
  );

  // ENVIRONMENT
  // test_mode is static, so holding it at 1 covers test mode. mbist_reads proves the check rule
  // on mbist, which has no test_mode input.
  always_comb begin
    assume (test_mode);
    assume (check_ok);
  end

endmodule
