// Saturating 16-bit event counter of the host interface, cleared by a register write.
module host_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        increment,
  output logic [15:0] count
);

  logic count_gclk;

  // The gate opens on every event, and the flops still hold at saturation.
  clk_gate u_count_gate (
    .clk     (clk),
    .enable  (clear || increment),
    .test_en (test_mode),
    .gclk    (count_gclk)
  );

  always_ff @(posedge count_gclk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 16'h0000;
    end else if (clear) begin
      count <= 16'h0000;
    end else if (increment && count != 16'hFFFF) begin
      count <= count + 16'h0001;
    end
  end

endmodule
