// Test mode of the search accumulator proof, a free level that holds for the whole trace.
module mutant94_mode (
  input test_mode
);

  (* anyconst *) reg level;

  // The pin is static in use. A change in a running BIST can hand a host bin read the stale
  // word of an aborted BIST write, which no mode of the chip allows.
  always @*
    assume (test_mode == level);

endmodule
