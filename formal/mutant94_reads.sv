// Read history of the BIST port, true unless a check comes without a BIST read two cycles before it.
module mutant94_reads (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] bist_ctl,
  output logic        check_ok
);

  logic read_d1;
  logic read_d2;

  // The history clears with the reset of mbist and the wrappers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d1 <= 1'b0;
      read_d2 <= 1'b0;
    end else begin
      read_d1 <= bist_ctl[0] && bist_ctl[1] && !bist_ctl[2] && bist_ctl[3];
      read_d2 <= read_d1;
    end
  end

  assign check_ok = !bist_ctl[14] || read_d2;

endmodule
