// Sequential loop processor of the tracking channel: discriminators, loop filters, C/N0 and lock.
module trk_loop (
  input  logic               clk,
  input  logic               core_clk,           // ungated, for the bank gate
  input  logic               unit_enable,        // enable of the channel's gate
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               handoff,
  input  logic [31:0]        handoff_freq,
  input  logic               start,
  input  logic signed [21:0] early_i,
  input  logic signed [21:0] early_q,
  input  logic signed [21:0] prompt_i,
  input  logic signed [21:0] prompt_q,
  input  logic signed [21:0] late_i,
  input  logic signed [21:0] late_q,

  input  logic [5:0]         shift_code_phase,
  input  logic [5:0]         shift_code_rate,
  input  logic [5:0]         shift_carrier_phase,
  input  logic [5:0]         shift_carrier_freq,
  input  logic [5:0]         shift_fll,
  input  logic               fll_on,
  input  logic [2:0]         block_log2,
  input  logic [1:0]         lock_ratio,
  input  logic [15:0]        cn0_min,

  output logic [31:0]        code_rate,
  output logic [31:0]        carrier_freq,
  output logic [31:0]        step_once,        // valid with one of the two loads
  output logic               code_step_load,
  output logic               carrier_step_load,
  output logic               lock,
  output logic [15:0]        cn0
);

  localparam logic [31:0] CODE_RATE_NOMINAL = 32'h8000_0000;
  localparam logic [31:0] CN0_OFFSET        = 32'd10140;   // 39.61 dB-Hz in 8.8
  localparam logic [31:0] QUARTER_CYCLE     = 32'd16384;
  localparam logic [31:0] HALF_CYCLE        = 32'd32768;

  typedef enum logic [5:0] {
    ST_IDLE,
    ST_EARLY_I,
    ST_EARLY_Q,
    ST_EARLY_CMP,
    ST_EARLY_ENV,
    ST_LATE_I,
    ST_LATE_Q,
    ST_LATE_CMP,
    ST_LATE_ENV,
    ST_CODE_NUM,
    ST_CODE_DEN,
    ST_CODE_ABS,
    ST_CODE_DIV,
    ST_CODE_SIGN,
    ST_PROMPT_I,
    ST_SUM_I,
    ST_PROMPT_Q,
    ST_SUM_Q,
    ST_PROMPT_CMP,
    ST_PROMPT_SWAP,
    ST_PHASE_DIV,
    ST_PHASE_OCTANT,
    ST_PHASE_SIGN,
    ST_FREQ_DIFF,
    ST_FREQ_WRAP,
    ST_UPDATE_LOAD,
    ST_UPDATE_SHIFT,
    ST_UPDATE_APPLY,
    ST_BLOCK,
    ST_RATIO_LOAD,
    ST_RATIO_SHIFT,
    ST_RATIO_CMP,
    ST_LOG_I_LOAD,
    ST_LOG_I_NORM,
    ST_LOG_Q_LOAD,
    ST_LOG_Q_NORM,
    ST_LOG_DIFF,
    ST_SCALE_6,
    ST_SCALE_64,
    ST_SCALE_256,
    ST_SCALE_OFFSET,
    ST_CN0_CLAMP,
    ST_LOCK_CMP
  } loop_state_t;

  // Loop updates, run one after the other through the same shift and add steps.
  typedef enum logic [2:0] {
    JOB_CODE_RATE,
    JOB_CODE_STEP,
    JOB_CARRIER_FREQ,
    JOB_FLL,
    JOB_CARRIER_STEP
  } job_t;

  loop_state_t state;
  job_t        job;

  logic [31:0] acc;
  logic [31:0] operand;
  logic [23:0] early_envelope;
  logic [14:0] quotient;
  logic [5:0]  count;
  logic        flag_ge;           // |a| >= |b| in the last compare
  logic        flag_negative;     // sign to apply after a division
  logic        flag_zero;         // divisor was zero
  logic signed [15:0] code_error;
  logic signed [15:0] phase_error;
  logic signed [15:0] phase_previous;
  logic        phase_previous_valid;
  logic signed [15:0] freq_error;
  logic [28:0] sum_i;
  logic [28:0] sum_q;
  logic [7:0]  block_count;
  logic        ratio_ok;
  logic [12:0] log_i;
  logic        fll_active;

  // ALU
  // Every step that uses the adder takes two cycles. The first registers the selected operands
  // and the second adds them and writes the result, so the state decode and the operand select
  // never sit in front of the carry chain. The operand registers load in every cycle because
  // only the second cycle of a step reads the sum.
  logic [31:0] alu_a;
  logic [31:0] alu_b;
  logic        alu_sub;
  logic        alu_carry;
  logic        alu_state;         // the current state uses the adder
  logic        execute;           // second cycle of an adder step
  logic [31:0] alu_left;
  logic [31:0] alu_right;         // b, inverted for a subtraction
  logic        alu_carry_in;
  logic [32:0] alu_sum;
  logic        alu_negative;
  logic        alu_borrow;        // unsigned a < b when subtracting

  assign alu_sum = {1'b0, alu_left} + {1'b0, alu_right} + {32'd0, alu_carry_in};
  assign alu_negative = alu_sum[31];
  assign alu_borrow = !alu_sum[32];

  always_comb begin
    case (state)
      ST_IDLE, ST_PROMPT_SWAP, ST_UPDATE_LOAD, ST_UPDATE_SHIFT, ST_BLOCK, ST_RATIO_LOAD,
      ST_RATIO_SHIFT, ST_LOG_I_LOAD, ST_LOG_I_NORM, ST_LOG_Q_LOAD, ST_LOG_Q_NORM,
      ST_CN0_CLAMP: alu_state = 1'b0;
      default: alu_state = 1'b1;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      execute <= 1'b0;
      alu_left <= '0;
      alu_right <= '0;
      alu_carry_in <= 1'b0;
    end else begin
      execute <= alu_state && !execute && !handoff;
      alu_left <= alu_a;
      alu_right <= alu_sub ? ~alu_b : alu_b;
      alu_carry_in <= alu_sub || alu_carry;
    end
  end

  assign fll_active = fll_on && !lock;

  function automatic logic [31:0] extend(input logic signed [21:0] value);
    return {{10{value[21]}}, value};
  endfunction

  // DUMP MAGNITUDE
  // A magnitude is taken as the value XOR its sign, plus the sign as carry. The dump is selected
  // by the state before the one that reads it and registered, which keeps the dump wires out of
  // the operand select.
  logic signed [21:0] dump_value;
  logic [31:0]        dump_magnitude;
  logic               dump_negative;

  always_comb begin
    case (state)
      ST_IDLE: dump_value = early_i;
      ST_EARLY_I: dump_value = early_q;
      ST_EARLY_ENV: dump_value = late_i;
      ST_LATE_I: dump_value = late_q;
      ST_CODE_SIGN: dump_value = prompt_i;
      default: dump_value = prompt_q;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_magnitude <= '0;
      dump_negative <= 1'b0;
    end else begin
      dump_magnitude <= extend(dump_value) ^ {32{dump_value[21]}};
      dump_negative <= dump_value[21];
    end
  end

  logic [5:0]  shift_amount;
  logic [31:0] job_value;
  logic [31:0] job_target;
  logic [5:0]  job_shift;
  logic        job_skip;

  always_comb begin
    job_value = '0;
    job_target = '0;
    job_shift = '0;
    job_skip = 1'b0;
    case (job)
      JOB_CODE_RATE: begin
        job_value = {code_error, 16'd0};
        job_target = code_rate;
        job_shift = shift_code_rate;
      end
      JOB_CODE_STEP: begin
        job_value = {code_error, 16'd0};
        job_target = code_rate;
        job_shift = shift_code_phase == 6'd0 ? 6'd1 : shift_code_phase;
      end
      JOB_CARRIER_FREQ: begin
        job_value = {phase_error, 16'd0};
        job_target = carrier_freq;
        job_shift = shift_carrier_freq;
      end
      JOB_FLL: begin
        job_value = {freq_error, 16'd0};
        job_target = carrier_freq;
        job_shift = shift_fll;
        job_skip = !fll_active;
      end
      default: begin
        job_value = {phase_error, 16'd0};
        job_target = carrier_freq;
        job_shift = shift_carrier_phase;
      end
    endcase
  end

  assign shift_amount = job_shift > 6'd32 ? 6'd32 : job_shift;

  // OPERAND SELECT
  always_comb begin
    alu_a = acc;
    alu_b = '0;
    alu_sub = 1'b0;
    alu_carry = 1'b0;
    case (state)
      ST_EARLY_I, ST_EARLY_Q, ST_LATE_I, ST_LATE_Q, ST_PROMPT_I, ST_PROMPT_Q: begin
        alu_a = dump_magnitude;
        alu_carry = dump_negative;
      end
      ST_EARLY_CMP, ST_LATE_CMP, ST_PROMPT_CMP: begin
        alu_a = acc;
        alu_b = operand;
        alu_sub = 1'b1;
      end
      ST_EARLY_ENV, ST_LATE_ENV: begin
        alu_a = flag_ge ? acc : operand;
        alu_b = {1'b0, flag_ge ? operand[31:1] : acc[31:1]};
      end
      ST_CODE_NUM: begin
        alu_a = {8'd0, early_envelope};
        alu_b = operand;
        alu_sub = 1'b1;
      end
      ST_CODE_DEN: begin
        alu_a = {8'd0, early_envelope};
        alu_b = operand;
      end
      ST_CODE_ABS, ST_PHASE_SIGN: begin
        alu_a = '0;
        alu_b = acc;
        alu_sub = flag_negative;
      end
      ST_CODE_DIV, ST_PHASE_DIV: begin
        alu_a = {acc[30:0], 1'b0};
        alu_b = operand;
        alu_sub = 1'b1;
      end
      ST_CODE_SIGN: begin
        alu_a = '0;
        alu_b = {17'd0, quotient};
        alu_sub = flag_negative;
      end
      ST_SUM_I: begin
        alu_a = {3'd0, sum_i};
        alu_b = acc;
      end
      ST_SUM_Q: begin
        alu_a = {3'd0, sum_q};
        alu_b = operand;
      end
      ST_PHASE_OCTANT: begin
        alu_a = flag_ge ? 32'd0 : QUARTER_CYCLE;
        alu_b = {19'd0, quotient[14:2]};
        alu_sub = !flag_ge;
      end
      ST_FREQ_DIFF: begin
        alu_a = {{16{phase_error[15]}}, phase_error};
        alu_b = {{16{phase_previous[15]}}, phase_previous};
        alu_sub = 1'b1;
      end
      ST_FREQ_WRAP: begin
        alu_a = acc;
        alu_b = HALF_CYCLE;
        alu_sub = !acc[31];
      end
      ST_UPDATE_APPLY: begin
        alu_a = job_target;
        alu_b = acc;
      end
      ST_RATIO_CMP: begin
        alu_a = acc;
        alu_b = {3'd0, sum_i};
        alu_sub = 1'b1;
      end
      ST_LOG_DIFF: begin
        alu_a = {19'd0, log_i};
        alu_b = operand;
        alu_sub = 1'b1;
      end
      ST_SCALE_6: begin
        alu_a = {acc[29:0], 2'b00};
        alu_b = {acc[30:0], 1'b0};
      end
      ST_SCALE_64: begin
        alu_a = operand;
        alu_b = {{6{acc[31]}}, acc[31:6]};
      end
      ST_SCALE_256: begin
        alu_a = operand;
        alu_b = {{8{acc[31]}}, acc[31:8]};
      end
      ST_SCALE_OFFSET: begin
        alu_a = operand;
        alu_b = CN0_OFFSET;
      end
      ST_LOCK_CMP: begin
        alu_a = {16'd0, cn0};
        alu_b = {16'd0, cn0_min};
        alu_sub = 1'b1;
      end
      default: begin
        alu_a = acc;
        alu_b = '0;
      end
    endcase
  end

  // ONE-SAMPLE STEPS
  // The corrected steps leave the ALU straight into the NCO, which holds them for one sample.
  assign step_once = alu_sum[31:0];
  assign code_step_load = execute && state == ST_UPDATE_APPLY && job == JOB_CODE_STEP;
  assign carrier_step_load = execute && state == ST_UPDATE_APPLY && job == JOB_CARRIER_STEP;

  // SEQUENCE
  logic freq_wraps;

  // The difference of two folded phases lies in [-2^15, 2^15]; fold it into [-2^14, 2^14).
  assign freq_wraps = acc[31] ? (acc[31:14] != 18'h3FFFF) : (acc[30:14] != 17'd0);

  // In ST_IDLE the processor waits for start and loads nothing else, so its registers take the
  // clock only from a start or a hand-off until it is idle again.
  logic loop_gclk;

  clk_gate u_loop_gate (
    .clk     (core_clk),
    .enable  (unit_enable && (handoff || start || state != ST_IDLE)),
    .test_en (test_mode),
    .gclk    (loop_gclk)
  );

  always_ff @(posedge loop_gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      job <= JOB_CODE_RATE;
      acc <= '0;
      operand <= '0;
      early_envelope <= '0;
      quotient <= '0;
      count <= '0;
      flag_ge <= 1'b0;
      flag_negative <= 1'b0;
      flag_zero <= 1'b0;
      code_error <= '0;
      phase_error <= '0;
      phase_previous <= '0;
      phase_previous_valid <= 1'b0;
      freq_error <= '0;
      sum_i <= '0;
      sum_q <= '0;
      block_count <= '0;
      ratio_ok <= 1'b0;
      log_i <= '0;
      code_rate <= '0;
      carrier_freq <= '0;
      lock <= 1'b0;
      cn0 <= '0;
    end else if (handoff) begin
      state <= ST_IDLE;
      phase_previous_valid <= 1'b0;
      sum_i <= '0;
      sum_q <= '0;
      block_count <= '0;
      code_rate <= CODE_RATE_NOMINAL;
      carrier_freq <= handoff_freq;
      lock <= 1'b0;
      cn0 <= '0;
    end else if (!alu_state || execute) begin
      case (state)
        ST_IDLE: begin
          if (start) begin
            state <= ST_EARLY_I;
          end
        end

        // ENVELOPES
        ST_EARLY_I, ST_LATE_I: begin
          acc <= alu_sum[31:0];
          state <= loop_state_t'(state + 6'd1);
        end
        ST_EARLY_Q, ST_LATE_Q: begin
          operand <= alu_sum[31:0];
          state <= loop_state_t'(state + 6'd1);
        end
        ST_EARLY_CMP, ST_LATE_CMP: begin
          flag_ge <= !alu_borrow;
          state <= loop_state_t'(state + 6'd1);
        end
        ST_EARLY_ENV: begin
          early_envelope <= alu_sum[23:0];
          state <= ST_LATE_I;
        end
        ST_LATE_ENV: begin
          operand <= alu_sum[31:0];
          state <= ST_CODE_NUM;
        end

        // CODE DISCRIMINATOR
        ST_CODE_NUM: begin
          acc <= alu_sum[31:0];
          flag_negative <= alu_negative;
          state <= ST_CODE_DEN;
        end
        ST_CODE_DEN: begin
          operand <= alu_sum[31:0];
          flag_zero <= alu_sum[31:0] == 32'd0;
          state <= ST_CODE_ABS;
        end
        ST_CODE_ABS: begin
          acc <= alu_sum[31:0];
          quotient <= '0;
          count <= 6'd15;
          state <= ST_CODE_DIV;
        end
        ST_CODE_DIV, ST_PHASE_DIV: begin
          if (alu_borrow) begin
            acc <= {acc[30:0], 1'b0};
            quotient <= {quotient[13:0], 1'b0};
          end else begin
            acc <= alu_sum[31:0];
            quotient <= {quotient[13:0], 1'b1};
          end
          count <= count - 6'd1;
          if (count == 6'd1) begin
            state <= loop_state_t'(state + 6'd1);
          end
        end
        ST_CODE_SIGN: begin
          code_error <= flag_zero ? 16'sd0 : alu_sum[15:0];
          state <= ST_PROMPT_I;
        end

        // CARRIER PHASE
        ST_PROMPT_I: begin
          acc <= alu_sum[31:0];
          flag_negative <= prompt_i[21] != prompt_q[21];
          state <= ST_SUM_I;
        end
        ST_SUM_I: begin
          sum_i <= alu_sum[28:0];
          state <= ST_PROMPT_Q;
        end
        ST_PROMPT_Q: begin
          operand <= alu_sum[31:0];
          state <= ST_SUM_Q;
        end
        ST_SUM_Q: begin
          sum_q <= alu_sum[28:0];
          state <= ST_PROMPT_CMP;
        end
        ST_PROMPT_CMP: begin
          flag_ge <= !alu_borrow;
          state <= ST_PROMPT_SWAP;
        end
        ST_PROMPT_SWAP: begin
          // Divide the smaller magnitude by the larger one.
          if (flag_ge) begin
            acc <= operand;
            operand <= acc;
            flag_zero <= acc == 32'd0;
          end else begin
            flag_zero <= operand == 32'd0;
          end
          quotient <= '0;
          count <= 6'd15;
          state <= ST_PHASE_DIV;
        end
        ST_PHASE_OCTANT: begin
          acc <= flag_zero ? 32'd0 : alu_sum[31:0];
          state <= ST_PHASE_SIGN;
        end
        ST_PHASE_SIGN: begin
          phase_error <= alu_sum[15:0];
          state <= ST_FREQ_DIFF;
        end

        // FREQUENCY ERROR
        ST_FREQ_DIFF: begin
          acc <= alu_sum[31:0];
          state <= ST_FREQ_WRAP;
        end
        ST_FREQ_WRAP: begin
          if (!phase_previous_valid) begin
            freq_error <= '0;
          end else if (freq_wraps) begin
            freq_error <= alu_sum[15:0];
          end else begin
            freq_error <= acc[15:0];
          end
          phase_previous <= phase_error;
          phase_previous_valid <= 1'b1;
          job <= JOB_CODE_RATE;
          state <= ST_UPDATE_LOAD;
        end

        // LOOP UPDATES
        ST_UPDATE_LOAD: begin
          acc <= job_value;
          count <= shift_amount;
          if (job_skip) begin
            state <= ST_UPDATE_APPLY;
          end else begin
            state <= ST_UPDATE_SHIFT;
          end
        end
        ST_UPDATE_SHIFT: begin
          if (count == 6'd0) begin
            state <= ST_UPDATE_APPLY;
          end else begin
            acc <= {acc[31], acc[31:1]};
            count <= count - 6'd1;
          end
        end
        ST_UPDATE_APPLY: begin
          if (job == JOB_CODE_RATE) begin
            code_rate <= alu_sum[31:0];
          end
          if ((job == JOB_CARRIER_FREQ || job == JOB_FLL) && !job_skip) begin
            carrier_freq <= alu_sum[31:0];
          end
          if (job == JOB_CARRIER_STEP) begin
            state <= ST_BLOCK;
          end else begin
            job <= job_t'(job + 3'd1);
            state <= ST_UPDATE_LOAD;
          end
        end

        // C/N0 BLOCK
        ST_BLOCK: begin
          if (block_count + 8'd1 == (8'd1 << block_log2)) begin
            block_count <= '0;
            state <= ST_RATIO_LOAD;
          end else begin
            block_count <= block_count + 8'd1;
            state <= ST_IDLE;
          end
        end
        ST_RATIO_LOAD: begin
          acc <= {3'd0, sum_q};
          count <= {4'd0, lock_ratio};
          state <= ST_RATIO_SHIFT;
        end
        ST_RATIO_SHIFT: begin
          if (count == 6'd0) begin
            state <= ST_RATIO_CMP;
          end else begin
            acc <= {acc[30:0], 1'b0};
            count <= count - 6'd1;
          end
        end
        ST_RATIO_CMP: begin
          ratio_ok <= alu_borrow;
          state <= ST_LOG_I_LOAD;
        end
        ST_LOG_I_LOAD: begin
          acc <= {3'd0, sum_i};
          count <= 6'd31;
          state <= ST_LOG_I_NORM;
        end
        ST_LOG_I_NORM: begin
          if (acc[31] || count == 6'd0) begin
            log_i <= {count[4:0], acc[30:23]};
            state <= ST_LOG_Q_LOAD;
          end else begin
            acc <= {acc[30:0], 1'b0};
            count <= count - 6'd1;
          end
        end
        ST_LOG_Q_LOAD: begin
          acc <= {3'd0, sum_q};
          count <= 6'd31;
          state <= ST_LOG_Q_NORM;
        end
        ST_LOG_Q_NORM: begin
          if (acc[31] || count == 6'd0) begin
            operand <= {19'd0, count[4:0], acc[30:23]};
            state <= ST_LOG_DIFF;
          end else begin
            acc <= {acc[30:0], 1'b0};
            count <= count - 6'd1;
          end
        end
        ST_LOG_DIFF: begin
          acc <= alu_sum[31:0];
          state <= ST_SCALE_6;
        end
        ST_SCALE_6, ST_SCALE_64, ST_SCALE_256, ST_SCALE_OFFSET: begin
          operand <= alu_sum[31:0];
          state <= loop_state_t'(state + 6'd1);
        end
        ST_CN0_CLAMP: begin
          if (sum_i == 29'd0) begin
            cn0 <= '0;
          end else if (sum_q == 29'd0) begin
            cn0 <= 16'hFFFF;
          end else if (operand[31]) begin
            cn0 <= '0;
          end else if (operand[30:16] != 15'd0) begin
            cn0 <= 16'hFFFF;
          end else begin
            cn0 <= operand[15:0];
          end
          sum_i <= '0;
          sum_q <= '0;
          state <= ST_LOCK_CMP;
        end
        ST_LOCK_CMP: begin
          lock <= ratio_ok && !alu_borrow;
          state <= ST_IDLE;
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

endmodule
