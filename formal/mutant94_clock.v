// Clock of the search accumulator proof, which changes level in every step.
module mutant94_clock (
  input clk
);

  reg last_clk = 1'b0;

  always @($global_clock)
    last_clk <= clk;

  always @*
    assume (clk != last_clk);

endmodule
