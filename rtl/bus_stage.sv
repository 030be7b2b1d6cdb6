// Register bus stage in front of one unit, loaded only by requests to that unit's addresses.
module bus_stage #(
  parameter logic [15:0] BLOCK_BASE = 16'h0010,
  parameter logic [15:0] BLOCK_MASK = 16'hFFF0,
  parameter logic [15:0] WINDOW_BASE = 16'h0010,  // second address range, the block again if none
  parameter logic [15:0] WINDOW_MASK = 16'hFFF0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // FROM THE HOST INTERFACE
  input  logic        bus_req,
  input  logic        bus_we,
  input  logic [15:0] bus_addr,
  input  logic [63:0] bus_wdata,

  // TO THE UNIT
  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [63:0] reg_wdata
);

  logic selected;

  assign selected = bus_req
                    & (((bus_addr & BLOCK_MASK) == BLOCK_BASE) | ((bus_addr & WINDOW_MASK) == WINDOW_BASE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_req <= 1'b0;
    end else begin
      reg_req <= selected;
    end
  end

  // The fields are held until the next request to this unit, because the units read them up
  // to the ack and a write may wait there for a running computation.
  logic request_gclk;

  clk_gate u_request_gate (
    .clk     (clk),
    .enable  (selected),
    .test_en (test_mode),
    .gclk    (request_gclk)
  );

  always_ff @(posedge request_gclk or negedge rst_n) begin
    if (!rst_n) begin
      reg_we <= 1'b0;
      reg_addr <= 16'h0000;
      reg_wdata <= 64'h0;
    end else if (selected) begin
      reg_we <= bus_we;
      reg_addr <= bus_addr;
      reg_wdata <= bus_wdata;
    end
  end

endmodule
