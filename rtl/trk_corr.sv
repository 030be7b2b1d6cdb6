// Carrier wipe-off and early, prompt and late correlators of the tracking channel.
module trk_corr (
  input  logic               clk,
  input  logic               core_clk,           // ungated, for the bank gates
  input  logic               unit_enable,        // enable of the channel's gate
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               clear,
  input  logic               sample_valid,
  input  logic signed [7:0]  sample_i,
  input  logic signed [7:0]  sample_q,
  input  logic [2:0]         sector,
  input  logic               chip_early,       // 1 is -1
  input  logic               chip_prompt,
  input  logic               chip_late,
  input  logic               epoch,            // first sample of a code period
  input  logic               epoch_use,        // the period that ends here is complete

  output logic               dump_ready,
  output logic signed [21:0] dump_early_i,
  output logic signed [21:0] dump_early_q,
  output logic signed [21:0] dump_prompt_i,
  output logic signed [21:0] dump_prompt_q,
  output logic signed [21:0] dump_late_i,
  output logic signed [21:0] dump_late_q
);

  // INPUT STAGE
  logic              stage1_valid;
  logic signed [7:0] stage1_i;
  logic signed [7:0] stage1_q;
  logic [2:0]        stage1_sector;
  logic [2:0]        stage1_chips;
  logic              stage1_epoch;
  logic              stage1_use;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_i <= '0;
      stage1_q <= '0;
      stage1_sector <= '0;
      stage1_chips <= '0;
      stage1_epoch <= 1'b0;
      stage1_use <= 1'b0;
    end else begin
      stage1_valid <= sample_valid && !clear;
      if (sample_valid) begin
        stage1_i <= sample_i;
        stage1_q <= sample_q;
        stage1_sector <= sector;
        stage1_chips <= {chip_early, chip_prompt, chip_late};
        stage1_epoch <= epoch;
        stage1_use <= epoch_use;
      end
    end
  end

  // CARRIER WIPE-OFF
  // The rotation weights C and S are 5 and 2 with signs. The common sign of C is carried to the
  // accumulators, so only one add or subtract is needed for each component.
  logic               weight_c_large;
  logic               weight_c_negative;
  logic               weight_product_negative;
  logic signed [10:0] sample_i_x2;
  logic signed [10:0] sample_q_x2;
  logic signed [10:0] sample_i_x5;
  logic signed [10:0] sample_q_x5;
  logic signed [10:0] term_i_c;
  logic signed [10:0] term_q_s;
  logic signed [10:0] term_q_c;
  logic signed [10:0] term_i_s;
  logic signed [10:0] wiped_i;
  logic signed [10:0] wiped_q;

  assign weight_c_large = stage1_sector[1] == stage1_sector[0];
  assign weight_c_negative = stage1_sector[2] ^ stage1_sector[1];
  assign weight_product_negative = stage1_sector[1];

  assign sample_i_x2 = {{2{stage1_i[7]}}, stage1_i, 1'b0};
  assign sample_q_x2 = {{2{stage1_q[7]}}, stage1_q, 1'b0};
  assign sample_i_x5 = {stage1_i[7], stage1_i, 2'b00} + {{3{stage1_i[7]}}, stage1_i};
  assign sample_q_x5 = {stage1_q[7], stage1_q, 2'b00} + {{3{stage1_q[7]}}, stage1_q};

  assign term_i_c = weight_c_large ? sample_i_x5 : sample_i_x2;
  assign term_q_c = weight_c_large ? sample_q_x5 : sample_q_x2;
  assign term_q_s = weight_c_large ? sample_q_x2 : sample_q_x5;
  assign term_i_s = weight_c_large ? sample_i_x2 : sample_i_x5;

  assign wiped_i = weight_product_negative ? term_i_c - term_q_s : term_i_c + term_q_s;
  assign wiped_q = weight_product_negative ? term_q_c + term_i_s : term_q_c - term_i_s;

  logic signed [10:0] stage2_i;         // addend of the next accumulator cycle
  logic signed [10:0] stage2_q;
  logic [2:0]         stage2_signs;     // chip sign combined with the sign of C
  logic               stage2_epoch;
  logic               stage2_use;
  logic               phase_i;          // I sums are updated in this cycle
  logic               phase_q;
  logic [2:0]         accumulate;       // one copy per replica, high in both phases

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_i <= '0;
      stage2_q <= '0;
      stage2_signs <= '0;
      stage2_epoch <= 1'b0;
      stage2_use <= 1'b0;
      phase_i <= 1'b0;
      phase_q <= 1'b0;
      accumulate <= '0;
    end else begin
      phase_i <= stage1_valid && !clear;
      phase_q <= phase_i && !clear;
      accumulate <= {3{(stage1_valid || phase_i) && !clear}};
      if (stage1_valid) begin
        stage2_i <= wiped_i;
        stage2_q <= wiped_q;
        stage2_signs <= stage1_chips ^ {3{weight_c_negative}};
        stage2_epoch <= stage1_epoch;
        stage2_use <= stage1_use;
      end else if (phase_i) begin
        stage2_i <= stage2_q;
      end
    end
  end

  // ACCUMULATORS
  // Samples come at most every second cycle, so each replica has one adder that takes the I sum
  // in one cycle and the Q sum in the next. The two sums of a replica rotate through a pair of
  // registers, so the adder always reads the same one and needs no select: between samples the
  // first register holds the I sum and the second the Q sum, and during the Q cycle the other way
  // round.
  logic signed [21:0] sum_early_a;
  logic signed [21:0] sum_early_b;
  logic signed [21:0] sum_prompt_a;
  logic signed [21:0] sum_prompt_b;
  logic signed [21:0] sum_late_a;
  logic signed [21:0] sum_late_b;
  logic signed [21:0] addend;
  logic signed [21:0] base_early;
  logic signed [21:0] base_prompt;
  logic signed [21:0] base_late;
  logic signed [21:0] next_early;
  logic signed [21:0] next_prompt;
  logic signed [21:0] next_late;

  logic sum_gclk;

  clk_gate u_sum_gate (
    .clk     (core_clk),
    .enable  (unit_enable && (clear || accumulate != '0)),
    .test_en (test_mode),
    .gclk    (sum_gclk)
  );

  assign addend = {{11{stage2_i[10]}}, stage2_i};
  assign base_early = stage2_epoch ? 22'sd0 : sum_early_a;
  assign base_prompt = stage2_epoch ? 22'sd0 : sum_prompt_a;
  assign base_late = stage2_epoch ? 22'sd0 : sum_late_a;
  assign next_early = stage2_signs[2] ? base_early - addend : base_early + addend;
  assign next_prompt = stage2_signs[1] ? base_prompt - addend : base_prompt + addend;
  assign next_late = stage2_signs[0] ? base_late - addend : base_late + addend;

  always_ff @(posedge sum_gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum_early_a <= '0;
      sum_early_b <= '0;
    end else if (clear) begin
      sum_early_a <= '0;
      sum_early_b <= '0;
    end else if (accumulate[2]) begin
      sum_early_a <= sum_early_b;
      sum_early_b <= next_early;
    end
  end

  always_ff @(posedge sum_gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum_prompt_a <= '0;
      sum_prompt_b <= '0;
    end else if (clear) begin
      sum_prompt_a <= '0;
      sum_prompt_b <= '0;
    end else if (accumulate[1]) begin
      sum_prompt_a <= sum_prompt_b;
      sum_prompt_b <= next_prompt;
    end
  end

  always_ff @(posedge sum_gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum_late_a <= '0;
      sum_late_b <= '0;
    end else if (clear) begin
      sum_late_a <= '0;
      sum_late_b <= '0;
    end else if (accumulate[0]) begin
      sum_late_a <= sum_late_b;
      sum_late_b <= next_late;
    end
  end

  // DUMPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_ready <= 1'b0;
    end else begin
      dump_ready <= phase_q && stage2_epoch && stage2_use && !clear;
    end
  end

  logic dump_gclk;

  clk_gate u_dump_gate (
    .clk     (core_clk),
    .enable  (unit_enable && (phase_i || phase_q) && stage2_epoch),
    .test_en (test_mode),
    .gclk    (dump_gclk)
  );

  always_ff @(posedge dump_gclk or negedge rst_n) begin
    if (!rst_n) begin
      dump_early_i <= '0;
      dump_early_q <= '0;
      dump_prompt_i <= '0;
      dump_prompt_q <= '0;
      dump_late_i <= '0;
      dump_late_q <= '0;
    end else begin
      if (phase_i && stage2_epoch) begin
        dump_early_i <= sum_early_a;
        dump_prompt_i <= sum_prompt_a;
        dump_late_i <= sum_late_a;
      end
      if (phase_q && stage2_epoch) begin
        dump_early_q <= sum_early_a;
        dump_prompt_q <= sum_prompt_a;
        dump_late_q <= sum_late_a;
      end
    end
  end

endmodule
