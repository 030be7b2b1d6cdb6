// Two-flop synchronizer whose first stage samples on the falling edge of clk.
module sync_fall #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] INIT = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;

  // The first stage has half a core period to resolve before the second stage takes it.
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= INIT;
    end else begin
      stage1 <= d;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= INIT;
    end else begin
      q <= stage1;
    end
  end

endmodule
