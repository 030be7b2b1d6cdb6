// Tracking channel: code and carrier NCOs, code word buffer, correlators and loops behind a clock gate.
module trk_chan (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [47:0] time_now,
  input  logic        smp_valid,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,

  input  logic        enable,
  input  logic [2:0]  code_sel,
  input  logic [7:0]  doppler,

  input  logic        ho_valid,
  input  logic [10:0] ho_phase,
  input  logic [31:0] ho_freq,
  input  logic [2:0]  ho_code_sel,

  output logic        code_req,
  output logic        code_urgent,
  output logic [6:0]  code_addr,
  input  logic        code_ack,
  input  logic [63:0] code_word,

  output logic        epoch,
  output logic        lock,
  output logic [25:0] code_phase,
  output logic [31:0] carrier_phase,
  output logic [15:0] cn0,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [63:0] reg_wdata,
  output logic        reg_ack,
  output logic [63:0] reg_rdata
);

  localparam logic [15:0] ADDR_GAINS       = 16'h0030;
  localparam logic [15:0] ADDR_LOCK_CONFIG = 16'h0031;
  localparam logic [15:0] ADDR_STATUS      = 16'h0032;
  localparam logic [15:0] ADDR_T_FIRST     = 16'h0033;
  localparam logic [15:0] ADDR_CODE_PHASE  = 16'h0034;
  localparam logic [15:0] ADDR_CODE_RATE   = 16'h0035;
  localparam logic [15:0] ADDR_CARRIER     = 16'h0036;
  localparam logic [15:0] ADDR_PROMPT      = 16'h0037;
  localparam logic [15:0] ADDR_CN0         = 16'h0038;

  localparam logic [9:0]  LAST_CHIP         = 10'd1022;
  localparam logic [31:0] CODE_RATE_NOMINAL = 32'h8000_0000;

  // CLOCK GATE
  // The gate stays open while a code request is in flight, so its acknowledge is never lost.
  logic gated_clk;
  logic gate_enable;

  assign gate_enable = enable || code_req;

  clk_gate u_clk_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .test_en (test_mode),
    .gclk    (gated_clk)
  );

  // ENABLE EDGE
  logic enable_prev;
  logic handoff;
  logic handoff_delayed;           // clears the loop processor
  logic resume;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_prev <= 1'b0;
    end else begin
      enable_prev <= enable;
    end
  end

  // The loop processor is cleared one cycle after the hand-off, which keeps the far trk_enable
  // off its 350 register inputs. The step registers hold the hand-off values through that cycle.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      handoff_delayed <= 1'b0;
    end else begin
      handoff_delayed <= handoff;
    end
  end

  assign handoff = enable && ho_valid;
  assign resume = enable && !enable_prev && !ho_valid;

  // NCO STATE
  logic        tracking;           // a hand-off has been taken
  logic        first_pending;      // waiting for the first prompt sample
  logic        correlating;
  logic [2:0]  active_code_sel;
  logic [9:0]  chip;
  logic [31:0] chip_fraction;
  logic [31:0] carrier_nco;
  logic [31:0] code_rate;
  logic [31:0] carrier_freq;
  logic [31:0] step_once;
  logic        code_step_load;
  logic        carrier_step_load;
  logic [31:0] code_step;          // step of the next sample
  logic        code_once_pending;
  logic [31:0] carrier_step;
  logic        carrier_once_pending;

  logic [15:0] dither;             // replica and sector dither
  logic [9:0]  dithered_phase;

  // CODE WORD BUFFER
  logic [63:0] word_current;
  logic [63:0] word_next;
  logic        word_current_valid;
  logic        word_next_valid;
  logic        chip_before;        // last chip of the word before the current one
  logic        chip_before_valid;
  logic [3:0]  word_index;         // index of the current word
  logic [3:0]  fetch_index;
  logic        fetch_stale;
  logic        shift_pending;      // the last sample crossed into the next word

  // SAMPLE STEP
  logic        sample_step;
  logic [32:0] fraction_sum;
  logic        chip_carry;
  logic        chip_borrow;
  logic [9:0]  chip_plus_one;
  logic [9:0]  chip_following;
  logic        word_end;
  logic        crossing;
  logic [5:0]  bit_index;
  logic [63:0] word_up;            // chip k + 1 at bit k
  logic [63:0] word_down;          // chip k - 1 at bit k
  logic        chip_at;
  logic        chip_above;
  logic        chip_below;
  logic        chip_prompt;        // replica chips after the dither
  logic        chip_early;
  logic        chip_late;
  logic        ok_at;
  logic        ok_above;
  logic        ok_below;
  logic        ok_prompt;
  logic        ok_early;
  logic        ok_late;
  logic        is_epoch;
  logic        take_sample;

  assign sample_step = enable && smp_valid && tracking && !handoff;
  assign fraction_sum = {1'b0, chip_fraction} + {1'b0, code_step};
  assign chip_carry = fraction_sum[32];
  assign chip_borrow = chip_fraction < code_step;
  assign chip_plus_one = chip == LAST_CHIP ? 10'd0 : chip + 10'd1;
  assign chip_following = chip_carry ? chip_plus_one : chip;
  assign word_end = chip[5:0] == 6'd63 || chip == LAST_CHIP;
  assign crossing = chip_carry && word_end;

  // Replica chips at the prompt index and one chip either side of it.
  assign bit_index = chip[5:0];
  assign word_up = {word_next[0], word_current[63:1]};
  assign word_down = {word_current[62:0], chip_before};
  assign chip_at = word_current[bit_index];
  assign chip_above = chip == LAST_CHIP ? word_next[0] : word_up[bit_index];
  assign chip_below = word_down[bit_index];
  assign ok_at = word_current_valid;
  assign ok_above = word_end ? word_next_valid : word_current_valid;
  assign ok_below = bit_index == 6'd0 ? chip_before_valid : word_current_valid;

  // REPLICA DITHER
  // The sample clock is exactly twice the chip rate, so an undithered replica moves in half-chip
  // steps and the code loop would settle on a step edge. Each replica index is taken at the NCO
  // phase plus a dither uniform over one sample (a quarter chip either side), so the mean
  // replica follows the NCO exactly. The decisions use the top twelve fraction bits.
  logic signed [13:0] replica_dither;
  logic signed [13:0] offset_prompt;
  logic signed [13:0] offset_early;
  logic signed [13:0] offset_late;
  logic               prompt_up;
  logic               prompt_down;
  logic               early_up;
  logic               late_down;

  assign replica_dither = {{4{~dither[9]}}, dither[8:4], 1'b1, 4'd0};
  assign offset_prompt = {2'b00, chip_fraction[31:20]} + replica_dither;
  assign offset_early = {2'b00, chip_fraction[31:20]} + {2'b00, code_step[31:20]} + replica_dither;
  assign offset_late = {2'b00, chip_fraction[31:20]} - {2'b00, code_step[31:20]} + replica_dither;
  assign prompt_up = !offset_prompt[13] && offset_prompt[12];
  assign prompt_down = offset_prompt[13];
  assign early_up = offset_early[12];
  assign late_down = offset_late[13];

  assign chip_prompt = prompt_up ? chip_above : (prompt_down ? chip_below : chip_at);
  assign chip_early = early_up ? chip_above : chip_at;
  assign chip_late = late_down ? chip_below : chip_at;
  assign ok_prompt = prompt_up ? ok_above : (prompt_down ? ok_below : ok_at);
  assign ok_early = early_up ? ok_above : ok_at;
  assign ok_late = late_down ? ok_below : ok_at;

  // The epoch sample lies in chip 0 less than one step past its start.
  assign is_epoch = chip == 10'd0 && chip_borrow;
  assign take_sample = sample_step && (correlating || (first_pending && word_current_valid));

  // PERIOD BOOKKEEPING
  logic        period_complete;
  logic        period_miss;
  logic        sample_miss;
  logic        epoch_use;
  logic [47:0] first_time;
  logic        first_time_valid;
  logic [15:0] dump_count;
  logic [15:0] miss_count;

  assign sample_miss = !(ok_prompt && ok_early && ok_late);
  assign epoch_use = period_complete && !period_miss;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking <= 1'b0;
      first_pending <= 1'b0;
      correlating <= 1'b0;
      period_complete <= 1'b0;
      period_miss <= 1'b0;
      first_time_valid <= 1'b0;
    end else if (handoff) begin
      tracking <= 1'b1;
      first_pending <= 1'b1;
      correlating <= 1'b0;
      period_complete <= 1'b0;
      period_miss <= 1'b0;
      first_time_valid <= 1'b0;
    end else if (take_sample) begin
      if (first_pending) begin
        first_pending <= 1'b0;
        correlating <= 1'b1;
        first_time_valid <= 1'b1;
      end
      if (is_epoch) begin
        period_complete <= 1'b1;
        period_miss <= sample_miss;
      end else begin
        period_complete <= period_complete && !first_pending;
        period_miss <= period_miss || sample_miss;
      end
    end
  end

  // FIRST SAMPLE TIME
  logic first_time_load;
  logic first_time_gclk;

  assign first_time_load = take_sample & first_pending;

  clk_gate u_first_time_gate (
    .clk     (clk),
    .enable  (gate_enable && (first_time_load)),
    .test_en (test_mode),
    .gclk    (first_time_gclk)
  );

  always_ff @(posedge first_time_gclk or negedge rst_n) begin
    if (!rst_n) begin
      first_time <= '0;
    end else if (!handoff && first_time_load) begin
      first_time <= time_now;
    end
  end

  // NCOS
  logic nco_gclk;

  clk_gate u_nco_gate (
    .clk     (clk),
    .enable  (gate_enable && (handoff || sample_step)),
    .test_en (test_mode),
    .gclk    (nco_gclk)
  );

  always_ff @(posedge nco_gclk or negedge rst_n) begin
    if (!rst_n) begin
      chip <= '0;
      chip_fraction <= '0;
      carrier_nco <= '0;
    end else if (handoff) begin
      chip <= ho_phase[10:1];
      chip_fraction <= {ho_phase[0], 31'd0};
      carrier_nco <= '0;
    end else if (sample_step) begin
      chip <= chip_following;
      chip_fraction <= fraction_sum[31:0];
      carrier_nco <= carrier_nco + carrier_step;
    end
  end

  // STEP REGISTERS
  // The steps are registers rather than a select in front of the NCO adders. Outside a one-sample
  // correction they follow the loop's rate and frequency one cycle late, which the loop does not
  // notice. A loop correction replaces the step of exactly one sample.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_step <= '0;
      code_once_pending <= 1'b0;
      carrier_step <= '0;
      carrier_once_pending <= 1'b0;
    end else if (handoff) begin
      code_step <= CODE_RATE_NOMINAL;
      code_once_pending <= 1'b0;
      carrier_step <= ho_freq;
      carrier_once_pending <= 1'b0;
    end else if (!handoff_delayed) begin
      if (code_step_load) begin
        code_step <= step_once;
        code_once_pending <= 1'b1;
      end else if (sample_step || !code_once_pending) begin
        code_step <= code_rate;
        code_once_pending <= 1'b0;
      end
      if (carrier_step_load) begin
        carrier_step <= step_once;
        carrier_once_pending <= 1'b1;
      end else if (sample_step || !carrier_once_pending) begin
        carrier_step <= carrier_freq;
        carrier_once_pending <= 1'b0;
      end
    end
  end

  // EPOCH OUTPUTS
  // The epoch gate opens for every sample taken in chip 0, which keeps the 32-bit borrow of
  // is_epoch off its enable. The period counts share it.
  logic epoch_window;
  logic epoch_gclk;

  assign epoch = take_sample && is_epoch;
  assign epoch_window = take_sample & (chip == 10'd0);

  clk_gate u_epoch_gate (
    .clk     (clk),
    .enable  (gate_enable && (handoff || epoch_window)),
    .test_en (test_mode),
    .gclk    (epoch_gclk)
  );

  always_ff @(posedge epoch_gclk or negedge rst_n) begin
    if (!rst_n) begin
      code_phase <= '0;
      carrier_phase <= '0;
    end else if (epoch) begin
      code_phase <= {chip, chip_fraction[31:16]};
      carrier_phase <= carrier_nco;
    end
  end

  always_ff @(posedge epoch_gclk or negedge rst_n) begin
    if (!rst_n) begin
      dump_count <= '0;
      miss_count <= '0;
    end else if (handoff) begin
      dump_count <= '0;
      miss_count <= '0;
    end else if (take_sample && is_epoch) begin
      if (period_complete && !period_miss && dump_count != 16'hFFFF) begin
        dump_count <= dump_count + 16'd1;
      end
      if (period_complete && period_miss && miss_count != 16'hFFFF) begin
        miss_count <= miss_count + 16'd1;
      end
    end
  end

  // CODE WORD FETCH
  // Every request is urgent: a normal request still in flight at a hand-off would hold the
  // hand-off word back by up to 12 cycles.
  logic       fetch_done;
  logic [3:0] index_after;         // current word index once a pending shift is done

  assign code_urgent = code_req;
  assign fetch_done = code_req && code_ack;
  assign index_after = shift_pending ? word_index + 4'd1 : word_index;

  // CURRENT WORD PREDICTION
  // The NCO keeps stepping while a word is read, so a request for the current word asks for
  // the word of the prompt chip at the first sample that can use it. That sample is three steps
  // ahead when the deciding cycle has a sample and two otherwise. Both sums start from the
  // registers to keep sample_step off their carry chains.
  logic [33:0] fraction_two_steps;
  logic [33:0] fraction_three_steps;
  logic [1:0]  chips_ahead;
  logic [10:0] chip_ahead_sum;
  logic [10:0] chip_ahead_wrapped;
  logic [9:0]  chip_ahead;
  logic [9:0]  handoff_chip;
  logic [9:0]  handoff_chip_ahead;

  assign fraction_two_steps = {2'b00, chip_fraction} + {1'b0, code_step, 1'b0};
  assign fraction_three_steps = {2'b00, chip_fraction} + {2'b00, code_step} + {1'b0, code_step, 1'b0};
  assign chips_ahead = sample_step ? fraction_three_steps[33:32] : fraction_two_steps[33:32];
  assign chip_ahead_sum = {1'b0, chip} + {9'd0, chips_ahead};
  assign chip_ahead_wrapped = chip_ahead_sum - 11'd1023;
  assign chip_ahead = chip_ahead_sum > {1'b0, LAST_CHIP} ? chip_ahead_wrapped[9:0] : chip_ahead_sum[9:0];

  // The NCO is loaded in the hand-off cycle, so its first usable sample is two nominal
  // half-chip steps past ho_phase.
  assign handoff_chip = ho_phase[10:1];
  assign handoff_chip_ahead = handoff_chip >= LAST_CHIP ? 10'd0 : handoff_chip + 10'd1;

  // A held next word that the buffer shifts in now, or that holds the predicted chip, becomes
  // the current word without a second read.
  logic next_word_moves_in;

  assign next_word_moves_in = word_next_valid && (shift_pending || chip_ahead[9:6] == index_after + 4'd1);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_req <= 1'b0;
      code_addr <= '0;
      fetch_index <= '0;
      fetch_stale <= 1'b0;
      active_code_sel <= '0;
    end else begin
      if (handoff) begin
        active_code_sel <= ho_code_sel;
      end else if (resume) begin
        active_code_sel <= code_sel;
      end

      if (code_req) begin
        if (handoff || resume) begin
          fetch_stale <= 1'b1;
        end
        if (code_ack) begin
          code_req <= 1'b0;
          fetch_stale <= 1'b0;
        end
      end else if (handoff) begin
        code_req <= 1'b1;
        code_addr <= {ho_code_sel, handoff_chip_ahead[9:6]};
        fetch_index <= handoff_chip_ahead[9:6];
      end else if (tracking && enable && !resume && !word_current_valid && !next_word_moves_in) begin
        code_req <= 1'b1;
        code_addr <= {active_code_sel, chip_ahead[9:6]};
        fetch_index <= chip_ahead[9:6];
      end else if (tracking && enable && !resume && !word_next_valid) begin
        code_req <= 1'b1;
        code_addr <= {active_code_sel, index_after + 4'd1};
        fetch_index <= index_after + 4'd1;
      end
    end
  end

  // WORD BUFFER SHIFT
  // The buffer shifts in the cycle after the sample that crossed into the next word, which keeps
  // the NCO carry off the 128 buffer enables. Samples are never in adjacent cycles, so the next
  // sample always sees the shifted buffer.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_pending <= 1'b0;
    end else begin
      shift_pending <= sample_step && crossing;
    end
  end

  // The data registers ignore hand-off and resume, because both clear the valid flags.
  logic fetch_fresh;
  logic load_current;
  logic load_next;

  assign fetch_fresh = fetch_done && !fetch_stale;
  assign load_current = fetch_fresh && fetch_index == index_after;
  assign load_next = fetch_fresh && fetch_index == index_after + 4'd1;

  // Both words share one gate on the shift and on any fresh word, which keeps the index
  // compares off its enable.
  logic word_gclk;

  clk_gate u_word_gate (
    .clk     (clk),
    .enable  (gate_enable && (shift_pending || fetch_fresh)),
    .test_en (test_mode),
    .gclk    (word_gclk)
  );

  always_ff @(posedge word_gclk or negedge rst_n) begin
    if (!rst_n) begin
      word_current <= '0;
      word_next <= '0;
      chip_before <= 1'b0;
    end else begin
      if (shift_pending) begin
        chip_before <= word_index == 4'd15 ? word_current[62] : word_current[63];
        word_current <= word_next;
      end
      if (load_current) begin
        word_current <= code_word;
      end
      if (load_next) begin
        word_next <= code_word;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_current_valid <= 1'b0;
      word_next_valid <= 1'b0;
      chip_before_valid <= 1'b0;
      word_index <= '0;
    end else if (handoff) begin
      word_current_valid <= 1'b0;
      word_next_valid <= 1'b0;
      chip_before_valid <= 1'b0;
      word_index <= ho_phase[10:7];
    end else if (resume) begin
      word_current_valid <= 1'b0;
      word_next_valid <= 1'b0;
      chip_before_valid <= 1'b0;
      word_index <= index_after;
    end else begin
      if (shift_pending) begin
        word_index <= word_index + 4'd1;
        chip_before_valid <= word_current_valid;
        word_current_valid <= word_next_valid;
        word_next_valid <= 1'b0;
      end
      if (load_current) begin
        word_current_valid <= 1'b1;
      end
      if (load_next) begin
        word_next_valid <= 1'b1;
      end
    end
  end

  // SECTOR DITHER
  // A uniform dither of one sector width, centred on zero, is added before the phase is cut to
  // eight sectors, so the mean rotation follows the NCO even when the phase stands still. Bits
  // 15:10 of the register dither the sector and bits 9:4 the replica.
  assign dithered_phase = carrier_nco[31:22] + {{4{~dither[15]}}, dither[14:10], 1'b1};

  logic dither_gclk;

  clk_gate u_dither_gate (
    .clk     (clk),
    .enable  (gate_enable && (handoff || take_sample)),
    .test_en (test_mode),
    .gclk    (dither_gclk)
  );

  always_ff @(posedge dither_gclk or negedge rst_n) begin
    if (!rst_n) begin
      dither <= 16'hACE1;
    end else if (handoff) begin
      dither <= 16'hACE1;
    end else if (take_sample) begin
      dither <= {dither[14:0], dither[15] ^ dither[13] ^ dither[12] ^ dither[10]};
    end
  end

  // CORRELATORS
  logic               dump_ready;
  logic signed [21:0] dump_early_i;
  logic signed [21:0] dump_early_q;
  logic signed [21:0] dump_prompt_i;
  logic signed [21:0] dump_prompt_q;
  logic signed [21:0] dump_late_i;
  logic signed [21:0] dump_late_q;

  trk_corr u_corr (
    .clk           (gated_clk),
    .core_clk      (clk),
    .unit_enable   (gate_enable),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .clear         (handoff),
    .sample_valid  (take_sample),
    .sample_i      (smp_i),
    .sample_q      (smp_q),
    .sector        (dithered_phase[9:7]),
    .chip_early    (chip_early),
    .chip_prompt   (chip_prompt),
    .chip_late     (chip_late),
    .epoch         (is_epoch),
    .epoch_use     (epoch_use),
    .dump_ready    (dump_ready),
    .dump_early_i  (dump_early_i),
    .dump_early_q  (dump_early_q),
    .dump_prompt_i (dump_prompt_i),
    .dump_prompt_q (dump_prompt_q),
    .dump_late_i   (dump_late_i),
    .dump_late_q   (dump_late_q)
  );

  // REGISTERS
  logic [5:0]  shift_code_phase;
  logic [5:0]  shift_code_rate;
  logic [5:0]  shift_carrier_phase;
  logic [5:0]  shift_carrier_freq;
  logic [5:0]  shift_fll;
  logic        fll_on;
  logic [2:0]  block_log2;
  logic [1:0]  lock_ratio;
  logic [15:0] cn0_min;

  // LOOPS
  trk_loop u_loop (
    .clk                 (gated_clk),
    .core_clk            (clk),
    .unit_enable         (gate_enable),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .handoff             (handoff_delayed),
    .handoff_freq        (carrier_step),
    .start               (dump_ready),
    .early_i             (dump_early_i),
    .early_q             (dump_early_q),
    .prompt_i            (dump_prompt_i),
    .prompt_q            (dump_prompt_q),
    .late_i              (dump_late_i),
    .late_q              (dump_late_q),
    .shift_code_phase    (shift_code_phase),
    .shift_code_rate     (shift_code_rate),
    .shift_carrier_phase (shift_carrier_phase),
    .shift_carrier_freq  (shift_carrier_freq),
    .shift_fll           (shift_fll),
    .fll_on              (fll_on),
    .block_log2          (block_log2),
    .lock_ratio          (lock_ratio),
    .cn0_min             (cn0_min),
    .code_rate           (code_rate),
    .carrier_freq        (carrier_freq),
    .step_once           (step_once),
    .code_step_load      (code_step_load),
    .carrier_step_load   (carrier_step_load),
    .lock                (lock),
    .cn0                 (cn0)
  );

  // REGISTER ACCESS
  logic        hit;
  logic [63:0] read_value;

  logic        gains_write;
  logic        lock_config_write;
  logic        gains_gclk;
  logic        lock_config_gclk;

  assign hit = reg_req && reg_addr >= ADDR_GAINS && reg_addr <= ADDR_CN0;
  assign gains_write = hit && reg_we && reg_addr == ADDR_GAINS;
  assign lock_config_write = hit && reg_we && reg_addr == ADDR_LOCK_CONFIG;

  clk_gate u_gains_gate (
    .clk     (clk),
    .enable  (gains_write),
    .test_en (test_mode),
    .gclk    (gains_gclk)
  );

  always_ff @(posedge gains_gclk or negedge rst_n) begin
    if (!rst_n) begin
      shift_code_phase <= 6'd5;
      shift_code_rate <= 6'd22;
      shift_carrier_phase <= 6'd4;
      shift_carrier_freq <= 6'd20;
      shift_fll <= 6'd15;
      fll_on <= 1'b1;
    end else if (gains_write) begin
      shift_code_phase <= reg_wdata[5:0];
      shift_code_rate <= reg_wdata[13:8];
      shift_carrier_phase <= reg_wdata[21:16];
      shift_carrier_freq <= reg_wdata[29:24];
      shift_fll <= reg_wdata[37:32];
      fll_on <= reg_wdata[40];
    end
  end

  clk_gate u_lock_config_gate (
    .clk     (clk),
    .enable  (lock_config_write),
    .test_en (test_mode),
    .gclk    (lock_config_gclk)
  );

  always_ff @(posedge lock_config_gclk or negedge rst_n) begin
    if (!rst_n) begin
      block_log2 <= 3'd4;
      lock_ratio <= 2'd1;
      cn0_min <= 16'h1E00;
    end else if (lock_config_write) begin
      block_log2 <= reg_wdata[2:0];
      lock_ratio <= reg_wdata[5:4];
      cn0_min <= reg_wdata[31:16];
    end
  end

  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDR_GAINS: begin
        read_value[5:0] = shift_code_phase;
        read_value[13:8] = shift_code_rate;
        read_value[21:16] = shift_carrier_phase;
        read_value[29:24] = shift_carrier_freq;
        read_value[37:32] = shift_fll;
        read_value[40] = fll_on;
      end
      ADDR_LOCK_CONFIG: begin
        read_value[2:0] = block_log2;
        read_value[5:4] = lock_ratio;
        read_value[31:16] = cn0_min;
      end
      ADDR_STATUS: begin
        read_value[0] = enable;
        read_value[1] = tracking;
        read_value[2] = lock;
        read_value[6:4] = active_code_sel;
        read_value[31:16] = dump_count;
        read_value[47:32] = miss_count;
      end
      ADDR_T_FIRST: begin
        read_value[47:0] = first_time;
        read_value[63] = first_time_valid;
      end
      ADDR_CODE_PHASE: begin
        read_value[41:0] = {chip, chip_fraction};
      end
      ADDR_CODE_RATE: begin
        read_value[31:0] = code_rate;
      end
      ADDR_CARRIER: begin
        read_value[31:0] = carrier_freq;
        read_value[63:32] = carrier_nco;
      end
      ADDR_PROMPT: begin
        read_value[31:0] = {{10{dump_prompt_i[21]}}, dump_prompt_i};
        read_value[63:32] = {{10{dump_prompt_q[21]}}, dump_prompt_q};
      end
      ADDR_CN0: begin
        read_value[15:0] = cn0;
        read_value[16] = lock;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // The bus holds the address until the answer, so read data is taken in the ack cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= hit;
    end
  end

  assign reg_rdata = (reg_ack && !reg_we) ? read_value : '0;

endmodule
