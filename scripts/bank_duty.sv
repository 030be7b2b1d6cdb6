// Counts the clock cycles in which a register bank takes a new value.
module bank_duty #(
  parameter int    WIDTH = 256,
  parameter string NAME  = ""
) (
  input logic             clk,
  input logic [WIDTH-1:0] value
);

  real         peak_from_ns;
  real         peak_to_ns;
  logic [WIDTH-1:0] previous;
  bit          started;
  longint      run_cycles;
  longint      run_changes;
  longint      peak_cycles;
  longint      peak_changes;

  initial begin
    if (!$value$plusargs("peak_from_ns=%f", peak_from_ns)) peak_from_ns = -1.0;
    if (!$value$plusargs("peak_to_ns=%f", peak_to_ns)) peak_to_ns = -1.0;
  end

  // Sample on the falling edge, half a period after the registers load, so that the
  // order of events inside the rising edge cannot matter.
  always @(negedge clk) begin
    bit changed;
    bit in_peak;
    changed = started && value != previous;
    in_peak = $realtime >= peak_from_ns && $realtime < peak_to_ns;
    run_cycles += 1;
    run_changes += longint'(changed);
    if (in_peak) begin
      peak_cycles += 1;
      peak_changes += longint'(changed);
    end
    previous = value;
    started = 1'b1;
  end

  final $display("BANK %s %0d %0d %0d %0d", NAME, run_cycles, run_changes, peak_cycles, peak_changes);

endmodule
