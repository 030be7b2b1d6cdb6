// Carrier wipe-off for the Doppler bin under search, cutting samples to 4-bit I and Q.
module srch_nco (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic [31:0]       freq,        // phase step per sample, 2^-32 cycle
  input  logic              clear,
  input  logic              smp_valid,
  input  logic signed [7:0] smp_i,
  input  logic signed [7:0] smp_q,
  output logic              wipe_valid,
  output logic signed [3:0] wipe_i,
  output logic signed [3:0] wipe_q
);

  logic [31:0]       phase;
  logic              sample_valid;
  logic signed [7:0] sample_i;
  logic signed [7:0] sample_q;
  logic [2:0]        sector;
  logic signed [9:0] cos_term_i;
  logic signed [9:0] sin_term_q;
  logic signed [9:0] cos_term_q;
  logic signed [9:0] sin_term_i;
  logic signed [9:0] mix_i_next;
  logic signed [9:0] mix_q_next;
  logic              mix_valid;
  logic signed [9:0] mix_i;
  logic signed [9:0] mix_q;
  logic signed [3:0] round_i;
  logic signed [3:0] round_q;

  // PHASE ACCUMULATOR
  logic phase_gclk;

  clk_gate u_phase_gate (
    .clk     (clk),
    .enable  (clear || smp_valid),
    .test_en (test_mode),
    .gclk    (phase_gclk)
  );

  always_ff @(posedge phase_gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (clear) begin
      phase <= '0;
    end else if (smp_valid) begin
      phase <= phase + freq;
    end
  end

  // SAMPLE AND SECTOR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_i <= '0;
      sample_q <= '0;
      sector <= '0;
    end else begin
      sample_valid <= smp_valid;
      if (smp_valid) begin
        sample_i <= smp_i;
        sample_q <= smp_q;
        sector <= phase[31:29];
      end
    end
  end

  // MIX
  // Sector k stands for the angle 22.5 + 45k degrees. The pair (2, 1) is within 4 degrees of
  // it and has the same length in every sector.
  function automatic logic signed [9:0] scale(input logic signed [7:0] value, input logic double, input logic negate);
    logic signed [9:0] wide;
    wide = double ? 10'(value) <<< 1 : 10'(value);
    return negate ? -wide : wide;
  endfunction

  always_comb begin
    case (sector)
      3'd0: begin
        cos_term_i = scale(sample_i, 1'b1, 1'b0);
        cos_term_q = scale(sample_q, 1'b1, 1'b0);
        sin_term_q = scale(sample_q, 1'b0, 1'b0);
        sin_term_i = scale(sample_i, 1'b0, 1'b0);
      end
      3'd1: begin
        cos_term_i = scale(sample_i, 1'b0, 1'b0);
        cos_term_q = scale(sample_q, 1'b0, 1'b0);
        sin_term_q = scale(sample_q, 1'b1, 1'b0);
        sin_term_i = scale(sample_i, 1'b1, 1'b0);
      end
      3'd2: begin
        cos_term_i = scale(sample_i, 1'b0, 1'b1);
        cos_term_q = scale(sample_q, 1'b0, 1'b1);
        sin_term_q = scale(sample_q, 1'b1, 1'b0);
        sin_term_i = scale(sample_i, 1'b1, 1'b0);
      end
      3'd3: begin
        cos_term_i = scale(sample_i, 1'b1, 1'b1);
        cos_term_q = scale(sample_q, 1'b1, 1'b1);
        sin_term_q = scale(sample_q, 1'b0, 1'b0);
        sin_term_i = scale(sample_i, 1'b0, 1'b0);
      end
      3'd4: begin
        cos_term_i = scale(sample_i, 1'b1, 1'b1);
        cos_term_q = scale(sample_q, 1'b1, 1'b1);
        sin_term_q = scale(sample_q, 1'b0, 1'b1);
        sin_term_i = scale(sample_i, 1'b0, 1'b1);
      end
      3'd5: begin
        cos_term_i = scale(sample_i, 1'b0, 1'b1);
        cos_term_q = scale(sample_q, 1'b0, 1'b1);
        sin_term_q = scale(sample_q, 1'b1, 1'b1);
        sin_term_i = scale(sample_i, 1'b1, 1'b1);
      end
      3'd6: begin
        cos_term_i = scale(sample_i, 1'b0, 1'b0);
        cos_term_q = scale(sample_q, 1'b0, 1'b0);
        sin_term_q = scale(sample_q, 1'b1, 1'b1);
        sin_term_i = scale(sample_i, 1'b1, 1'b1);
      end
      default: begin
        cos_term_i = scale(sample_i, 1'b1, 1'b0);
        cos_term_q = scale(sample_q, 1'b1, 1'b0);
        sin_term_q = scale(sample_q, 1'b0, 1'b1);
        sin_term_i = scale(sample_i, 1'b0, 1'b1);
      end
    endcase
  end

  assign mix_i_next = cos_term_i + sin_term_q;
  assign mix_q_next = cos_term_q - sin_term_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_valid <= 1'b0;
      mix_i <= '0;
      mix_q <= '0;
    end else begin
      mix_valid <= sample_valid;
      if (sample_valid) begin
        mix_i <= mix_i_next;
        mix_q <= mix_q_next;
      end
    end
  end

  // REQUANTIZE
  function automatic logic signed [3:0] requantize(input logic signed [9:0] value);
    logic signed [10:0] rounded;
    logic signed [5:0]  shifted;
    rounded = 11'(value) + 11'sd16;
    shifted = 6'(rounded >>> 5);
    if (shifted > 6'sd7) begin
      return 4'sd7;
    end else if (shifted < -6'sd8) begin
      return -4'sd8;
    end else begin
      return 4'(shifted);
    end
  endfunction

  assign round_i = requantize(mix_i);
  assign round_q = requantize(mix_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wipe_valid <= 1'b0;
      wipe_i <= '0;
      wipe_q <= '0;
    end else begin
      wipe_valid <= mix_valid;
      if (mix_valid) begin
        wipe_i <= round_i;
        wipe_q <= round_q;
      end
    end
  end

endmodule
