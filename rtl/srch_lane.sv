// One correlator lane: hypotheses 2k and 2k+1 sharing one adder per component.
module srch_lane (
  input  logic              clk,         // gated clock of the lane group
  input  logic              core_clk,    // ungated, for the dump gate
  input  logic              group_enable,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              first,       // first of the two cycles of a sample
  input  logic [1:0]        chips,       // taps 2k and 2k+1
  input  logic signed [4:0] plus_i,
  input  logic signed [4:0] minus_i,
  input  logic signed [4:0] plus_q,
  input  logic signed [4:0] minus_q,
  input  logic              root_valid,  // the group stage takes a sample in this cycle
  input  logic              root_clear,
  input  logic              root_dump,
  input  logic              root_shift,
  input  logic [63:0]       dump_in,     // dump register of the next lane up
  output logic [63:0]       dump_out
);

  logic               clear;
  logic               dump;
  logic               shift;
  logic               chip;
  logic signed [4:0]  term_i;
  logic signed [4:0]  term_q;
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;
  logic signed [15:0] head_i;            // hypothesis being added to
  logic signed [15:0] head_q;
  logic signed [15:0] tail_i;            // the other hypothesis
  logic signed [15:0] tail_q;

  // LANE CONTROLS
  // Each lane registers its own clear, dump and shift, so that one flop drives only the bits of
  // one lane. The keep attribute stops synthesis from merging the copies of neighbouring lanes.
  // The clear is held for both cycles of a sample and drops in a cycle without one.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b0;
      dump <= 1'b0;
      shift <= 1'b0;
    end else begin
      dump <= root_valid && root_dump;
      shift <= root_shift;
      if (root_valid) begin
        clear <= root_clear;
      end else if (!first) begin
        clear <= 1'b0;
      end
    end
  end

  // OPERANDS
  assign chip = first ? chips[0] : chips[1];
  assign term_i = chip ? minus_i : plus_i;
  assign term_q = chip ? minus_q : plus_q;
  assign sum_i = tail_i + 16'(term_i);
  assign sum_q = tail_q + 16'(term_q);

  // ACCUMULATORS
  // The two hypotheses rotate through the adder every cycle. At the first cycle of a sample the
  // tail holds hypothesis 2k and the head hypothesis 2k+1, both complete. The clear selects
  // the term after the adder to keep it off the carry path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_i <= '0;
      head_q <= '0;
      tail_i <= '0;
      tail_q <= '0;
    end else begin
      head_i <= clear ? 16'(term_i) : sum_i;
      head_q <= clear ? 16'(term_q) : sum_q;
      tail_i <= head_i;
      tail_q <= head_q;
    end
  end

  // DUMP REGISTER
  logic dump_gclk;

  clk_gate u_dump_gate (
    .clk     (core_clk),
    .enable  (group_enable && (dump || shift)),
    .test_en (test_mode),
    .gclk    (dump_gclk)
  );

  always_ff @(posedge dump_gclk or negedge rst_n) begin
    if (!rst_n) begin
      dump_out <= '0;
    end else if (dump) begin
      dump_out <= {head_q, head_i, tail_q, tail_i};
    end else if (shift) begin
      dump_out <= dump_in;
    end
  end

endmodule
