// Relay framer under free slot control, with the transmission rules of its pins as properties.
module framer_tail (
  input  logic        rst_n,
  input  logic        clk_rst_n,
  input  logic        tx_enable,
  input  logic [2:0]  tx_code_sel,
  input  logic [1:0]  tx_queue_sel,
  input  logic        tx_data_off,
  input  logic [6:0]  amplitude,
  input  logic        code_ack,
  input  logic [63:0] code_word,
  input  logic [11:0] queue_level,
  input  logic [10:0] queue_head,
  input  logic        byte_ack,
  input  logic [7:0]  byte_data
);

  // CLOCK
  // clk changes at every solver step, so one clk cycle is two steps.
  logic clk;
  logic first = 1'b1;                  // first solver step

  always @($global_clock) begin
    clk <= !clk;
    first <= 1'b0;
  end

  // FRAMER
  logic       mod_clk;
  logic [7:0] mod_sym;
  logic       mod_valid;
  logic       mod_tx_en;
  logic       tx_on;                   // mod_tx_en_q, high from T0 to T1

  framer_probe u_probe (
    .clk          (clk),
    .rst_n        (rst_n),
    .clk_rst_n    (clk_rst_n),
    .mod_clk      (mod_clk),
    .mod_sym      (mod_sym),
    .mod_valid    (mod_valid),
    .mod_tx_en    (mod_tx_en),
    .tx_on        (tx_on),
    .tx_enable    (tx_enable),
    .tx_code_sel  (tx_code_sel),
    .tx_queue_sel (tx_queue_sel),
    .tx_data_off  (tx_data_off),
    .amplitude    (amplitude),
    .code_ack     (code_ack),
    .code_word    (code_word),
    .queue_level  (queue_level),
    .queue_head   (queue_head),
    .byte_ack     (byte_ack),
    .byte_data    (byte_data)
  );

  // STEP HISTORY
  logic [5:0]   settings;
  logic [110:0] slot_inputs;
  logic [124:0] seen;
  logic [124:0] seen_last;             // every value of seen one step earlier
  logic [3:0]   reset_steps = 4'b0000; // rst_n low in the last four steps
  logic [7:0]   board_steps = 8'h00;   // clk_rst_n low in the last eight steps

  assign settings = {tx_code_sel, tx_queue_sel, tx_data_off};
  assign slot_inputs = {tx_enable, settings, amplitude, code_ack, code_word, queue_level, queue_head, byte_ack,
                        byte_data};
  assign seen = {rst_n, clk_rst_n, tx_on, mod_clk, mod_tx_en, mod_valid, mod_sym, slot_inputs};

  always @($global_clock) begin
    seen_last <= seen;
    reset_steps <= {reset_steps[2:0], !rst_n};
    board_steps <= {board_steps[6:0], !clk_rst_n};
  end

  logic       last_rst_n;
  logic       last_clk_rst_n;
  logic       last_tx_on;
  logic       last_mod_clk;
  logic       last_mod_tx_en;
  logic       last_mod_valid;
  logic [7:0] last_mod_sym;

  assign {last_rst_n, last_clk_rst_n, last_tx_on, last_mod_clk, last_mod_tx_en, last_mod_valid, last_mod_sym} =
         seen_last[124:111];

  // ENVIRONMENT
  // The resets leave reset_sync flops that launch on a rising clk edge. A release is taken at the
  // falling-edge step after that edge, which gives the flops on both edges the same first active
  // edge as in the chip. rst_n is func_rst_n, low whenever core_rst_n is low and held for at least
  // two cycles, since a memory BIST hold lasts seven or more. A board reset lasts at least four
  // cycles (the specification's minimum is eight), which the tail flops need, having no reset.
  // The slot, code and queue inputs come from flops on the rising edge of clk.
  always_comb begin
    if (first) begin
      assume (!clk_rst_n);
    end

    assume (clk_rst_n || !rst_n);

    if (clk_rst_n && !last_clk_rst_n) begin
      assume (!clk && board_steps == 8'hff);
    end

    if (rst_n && !last_rst_n) begin
      assume (!clk && reset_steps == 4'b1111);
    end

    if (!clk) begin
      assume (slot_inputs == seen_last[110:0]);
    end
  end

  // SLOT CONTROL SEEN BY THE FRAMER
  // A functional reset hides tx_enable, as it clears the framer's sampling flop.
  logic [3:0] enable_seen = 4'b0000;   // tx_enable in the cycles before the last four rising edges
  logic [5:0] settings_one;            // settings in the cycle before the last rising edge
  logic [5:0] settings_two;            // and in the cycle before that

  always_ff @(posedge clk) begin
    enable_seen <= {enable_seen[2:0], tx_enable & rst_n};
    settings_one <= settings;
    settings_two <= settings_one;
  end

  // EDGES OF THE TRANSMISSION
  logic steady;                        // clk_rst_n high in this step and the one before
  logic mod_rise;                      // a rising edge of clk at which mod_clk rises
  logic start_edge;                    // T0 from idle
  logic restart_edge;                  // T0 on new settings, mod_tx_en held
  logic end_edge;                      // T1
  logic [5:0] settings_taken;          // settings latched at the last T0

  assign steady = clk_rst_n && last_clk_rst_n;
  assign mod_rise = steady && clk && mod_clk;
  assign start_edge = mod_rise && !last_tx_on && tx_on;
  assign restart_edge = mod_rise && last_tx_on && tx_on && settings_two != settings_taken;
  assign end_edge = mod_rise && last_tx_on && !tx_on;

  // The counters below load on the falling edge from the values of the rising-edge step.
  logic [4:0] rises_after_start;       // rising edges of mod_clk since T0, up to 16
  logic       ended_here;              // T1 at the last rising edge of mod_clk
  logic       ended_before;            // T1 at the one before
  logic       gapless_start;           // running since a T0 on the edge where a tail ended

  always_ff @(negedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      rises_after_start <= 5'd0;
      ended_here <= 1'b0;
      ended_before <= 1'b0;
      gapless_start <= 1'b0;
    end else if (mod_rise) begin
      if (start_edge || restart_edge) begin
        rises_after_start <= 5'd0;
      end else if (rises_after_start != 5'd16) begin
        rises_after_start <= rises_after_start + 5'd1;
      end
      ended_here <= end_edge;
      ended_before <= ended_here;
      gapless_start <= (start_edge && ended_here) || (gapless_start && tx_on && !restart_edge);
    end
  end

  always_ff @(negedge clk) begin
    if (start_edge || restart_edge) begin
      settings_taken <= settings_two;
    end
  end

  // SHARED WITH 1.1
  // mod_clk toggles at every rising clk edge, and the pins change only half a cycle after a
  // rising edge of mod_clk.
  always_comb begin
    if (!clk_rst_n) begin
      clock_in_reset: assert (!mod_clk);
    end

    if (steady) begin
      clock_toggles: assert (mod_clk == (clk ? !last_mod_clk : last_mod_clk));
    end

    if (steady && (clk || !mod_clk)) begin
      pins_hold: assert (mod_tx_en == last_mod_tx_en && mod_valid == last_mod_valid && mod_sym == last_mod_sym);
    end
  end

  // PROPERTY 1: THE ENABLE TAIL
  always_comb begin
    if (clk_rst_n && ended_here) begin
      tail_high: assert (mod_tx_en);
    end

    if (clk_rst_n && !clk && mod_clk && ended_before && !ended_here) begin
      tail_end: assert (mod_tx_en == tx_on);
    end

    if (clk_rst_n && !clk) begin
      tail_only: assert (mod_tx_en == (tx_on || ended_here));
    end

    if (clk_rst_n && gapless_start) begin
      gapless_high: assert (mod_tx_en);
    end
  end

  // PROPERTY 2: NO SYMBOL FROM T1 TO THE 16TH RISING EDGE AFTER T0
  always_comb begin
    if (clk_rst_n && !clk) begin
      valid_after_start: assert (mod_valid == (tx_on && rises_after_start == 5'd16));
    end

    if (!mod_valid) begin
      symbol_zero: assert (mod_sym == 8'h00);
    end
  end

  // PROPERTY 3: T0 AND T1 FROM TX_ENABLE
  // A running transmission ends when tx_enable was low in either of the two cycles that begin
  // three and two clk edges before the rising edge of mod_clk, and one starts from idle when it
  // was high in the later one.
  always_comb begin
    if (steady && !mod_rise) begin
      running_holds: assert (tx_on == last_tx_on);
    end

    if (mod_rise && !last_rst_n) begin
      hold_ends: assert (!tx_on);
    end

    if (mod_rise && last_rst_n && last_tx_on) begin
      end_rule: assert (tx_on == (enable_seen[1] && enable_seen[2]));
    end

    if (mod_rise && last_rst_n && !last_tx_on) begin
      start_rule: assert (tx_on == enable_seen[1]);
    end

    // A single low cycle that the framer's own sample at this edge no longer shows.
    if (mod_rise && last_rst_n && last_tx_on && enable_seen[3] && !enable_seen[2] && enable_seen[1]) begin
      single_low_ends: assert (!tx_on);
    end
  end

  // PROPERTY 4: BOARD RESET
  always_comb begin
    if (!clk_rst_n) begin
      reset_clears: assert (!mod_tx_en && !mod_valid && mod_sym == 8'h00);
    end
  end

  // CASES
  always_comb begin
    single_low_missed: cover (mod_rise && last_rst_n && last_tx_on && !tx_on
                              && enable_seen[3] && !enable_seen[2] && enable_seen[1]);
    single_low_sampled: cover (mod_rise && last_rst_n && last_tx_on && !tx_on
                               && enable_seen[2] && !enable_seen[1] && enable_seen[0]);
    start_on_tail: cover (start_edge && ended_here);
    symbol_after_gapless_start: cover (!clk && gapless_start && mod_valid && !last_mod_valid);
    restart_running: cover (restart_edge && rises_after_start == 5'd16);
    hold_tail: cover (!clk && mod_tx_en && !tx_on && !rst_n);
    reset_in_tail: cover (!first && !clk_rst_n && last_clk_rst_n && last_mod_tx_en && !last_tx_on);
  end

endmodule
