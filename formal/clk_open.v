// Clock gate as a plain wire, for proofs in which every gated register also tests its own enable.
module clk_gate (
  input  clk,
  input  enable,
  input  test_en,
  output gclk
);
  assign gclk = clk;
endmodule
