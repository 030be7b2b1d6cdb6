// Search control, noncoherent sums in srch_sram0 and srch_sram1, running peak and hand-off.
module srch_accum #(
  parameter int LANES = 32
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         mem_rst_n,   // SRAM wrappers, not held by memory BIST
  input  logic                         test_mode,
  input  logic [47:0]                  time_now,
  input  logic                         smp_lock_lost,

  // SLOT CONTROL
  input  logic                         start,
  input  logic                         abort,
  input  logic [2:0]                   code_sel,
  input  logic [7:0]                   doppler,
  input  logic [3:0]                   dwells,
  output logic                         busy,
  output logic                         done,
  input  logic                         track_after,

  // WIPE-OFF AND LANE BANK
  output logic [31:0]                  nco_freq,
  output logic                         nco_clear,
  input  logic                         wipe_valid,
  output logic [(LANES + 7) / 8 - 1:0] group_en,
  output logic                         bank_clear,
  output logic                         bank_dump,
  output logic                         bank_shift,
  input  logic [63:0]                  bank_dump_data,
  output logic                         chip_load,
  output logic                         chip_shift,
  output logic                         chip_in,
  output logic                         feed_shift,
  output logic                         feed_in,

  // CODE WORDS
  output logic                         code_req,
  output logic [6:0]                   code_addr,
  input  logic                         code_ack,
  input  logic [63:0]                  code_word,

  // HAND-OFF
  output logic                         ho_valid,
  output logic [10:0]                  ho_phase,
  output logic [31:0]                  ho_freq,
  output logic [2:0]                   ho_code_sel,

  // MEMORY BIST
  input  logic [15:0]                  bist_ctl,
  output logic [1:0]                   bist_fail,

  // REGISTERS
  input  logic                         reg_req,
  input  logic                         reg_we,
  input  logic [15:0]                  reg_addr,
  input  logic [63:0]                  reg_wdata,
  output logic                         reg_ack,
  output logic [63:0]                  reg_rdata
);

  localparam int TAPS = 2 * LANES;
  localparam int GROUPS = (1023 + TAPS - 1) / TAPS;
  localparam int LANE_GROUPS = (LANES + 7) / 8;
  localparam int LAST_BASE = TAPS * (GROUPS - 1);
  localparam int DRAIN_END = TAPS + 7;
  localparam int SAMPLES = 2046;

  function automatic logic [LANE_GROUPS - 1:0] last_used();
    logic [LANE_GROUPS - 1:0] used;
    for (int group = 0; group < LANE_GROUPS; group++) begin
      used[group] = (LAST_BASE + 16 * group <= 1022);
    end
    return used;
  endfunction

  localparam logic [LANE_GROUPS - 1:0] LAST_USED = last_used();
  localparam logic [LANE_GROUPS - 1:0] ALL_USED = '1;

  typedef enum logic [1:0] {
    IDLE,
    PREP,
    ARM,
    RUN
  } state_t;

  state_t       state;
  logic         launch;
  logic         halt;
  logic         finish;
  logic [2:0]   search_code;
  logic [7:0]   search_doppler;
  logic [3:0]   search_dwells;
  logic [3:0]   last_dwell;
  logic         search_track;
  logic [31:0]  step;
  logic [3:0]   mult_count;
  logic [31:0]  mult_term;
  logic         wipe_seen;
  logic         arm_second;
  logic [7:0]   prep_count;
  logic [10:0]  sample_next;          // search sample number of the next wipe_valid, mod 2,046
  logic [5:0]   group;
  logic [3:0]   dwell;
  logic         ending;
  logic         final_group;
  logic         feed_pop;
  logic         shadow_go;
  logic         shadow_busy;
  logic         feed_full;
  logic         start_armed;
  logic [1:0]   start_mark;

  logic         drain_on;
  logic [6:0]   drain_count;
  logic [9:0]   drain_base;
  logic         drain_first;
  logic         drain_final;
  logic         drain_ends;
  logic [10:0]  read_bin;
  logic [10:0]  write_bin;
  logic         read_on;
  logic         write_on;
  logic [27:0]  square_i;
  logic [27:0]  square_q;
  logic         pick_odd;             // read data of this cycle comes from srch_sram1
  logic [31:0]  addend;
  logic [32:0]  total;
  logic [31:0]  sum;
  logic         commit_on;            // the macro writes in this cycle
  logic [9:0]   commit_bin;
  logic [31:0]  commit_sum;
  logic         last_write;
  logic         handoff_step;
  logic [31:0]  peak_value;
  logic [9:0]   peak_bin;
  logic [11:0]  phase_plain;
  logic [12:0]  phase_wrapped;

  logic         mem_men [2];
  logic         mem_wen [2];
  logic [8:0]   mem_addr [2];
  logic [31:0]  mem_rdata [2];
  logic         host_read;
  logic [2:0]   host_wait;
  logic         host_macro;
  logic         host_zero;

  logic         result_done;
  logic         result_invalid;
  logic         result_aborted;
  logic         result_handed;
  logic [47:0]  t_start;
  logic [47:0]  t_done;
  logic [47:0]  t_lastwr;
  logic         reg_hit;
  logic         bin_hit;
  logic         reg_pending;          // register access answered in this cycle
  logic         reg_write;
  logic [3:0]   reg_index;
  logic [63:0]  reg_value;

  // START AND STOP
  // A search that ends in this cycle is complete, so an abort no longer applies and a new
  // start is taken.
  assign launch = start && (state == IDLE || abort || finish);
  assign halt = abort && state != IDLE && !finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_code <= '0;
      search_doppler <= '0;
      search_dwells <= '0;
      last_dwell <= '0;
      search_track <= 1'b0;
    end else if (launch) begin
      search_code <= code_sel;
      search_doppler <= doppler;
      search_dwells <= dwells;
      last_dwell <= (dwells == 4'd0) ? 4'd0 : dwells - 4'd1;
      search_track <= track_after;
    end
  end

  // CARRIER WORD
  // The Doppler bin times the step word is formed serially, most significant bit first. The
  // sign bit comes first and weighs negative, so it sets the start value instead of going
  // through the adder.
  assign mult_term = search_doppler[3'(mult_count - 4'd1)] ? step : 32'd0;

  logic nco_freq_gclk;

  clk_gate u_nco_freq_gate (
    .clk     (clk),
    .enable  (launch || mult_count != '0),
    .test_en (test_mode),
    .gclk    (nco_freq_gclk)
  );

  always_ff @(posedge nco_freq_gclk or negedge rst_n) begin
    if (!rst_n) begin
      nco_freq <= '0;
      mult_count <= '0;
    end else if (launch) begin
      mult_count <= 4'd8;
    end else if (mult_count == 4'd8) begin
      nco_freq <= search_doppler[7] ? -step : 32'd0;
      mult_count <= 4'd7;
    end else if (mult_count != '0) begin
      nco_freq <= {nco_freq[30:0], 1'b0} + mult_term;
      mult_count <= mult_count - 4'd1;
    end
  end

  // SEQUENCE
  assign final_group = (group == 6'(GROUPS - 1)) && (dwell == last_dwell);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      wipe_seen <= 1'b0;
      nco_clear <= 1'b0;
      arm_second <= 1'b0;
      prep_count <= '0;
      ending <= 1'b0;
      chip_load <= 1'b0;
      bank_clear <= 1'b0;
      bank_dump <= 1'b0;
      feed_shift <= 1'b0;
      group_en <= '0;
    end else begin
      wipe_seen <= wipe_valid;
      nco_clear <= 1'b0;
      if (launch) begin
        state <= PREP;
        busy <= 1'b1;
        prep_count <= 8'd255;
        ending <= 1'b0;
        chip_load <= 1'b0;
        bank_clear <= 1'b0;
        bank_dump <= 1'b0;
        feed_shift <= 1'b0;
        group_en <= '0;
      end else if (halt || finish) begin
        state <= IDLE;
        busy <= 1'b0;
        chip_load <= 1'b0;
        bank_clear <= 1'b0;
        bank_dump <= 1'b0;
        feed_shift <= 1'b0;
        group_en <= '0;
      end else begin
        case (state)
          PREP: begin
            // The preparation always takes 256 cycles, which is about twice its longest need at
            // the code port's 12-cycle bound, so the start delay of a search is fixed. The NCO is
            // then cleared in a cycle with wipe_valid, so that its next sample is search sample 0.
            if (prep_count != '0) begin
              prep_count <= prep_count - 8'd1;
            end
            if (prep_count == '0 && mult_count == '0 && !shadow_busy && feed_full && wipe_seen) begin
              nco_clear <= 1'b1;
              arm_second <= 1'b0;
              state <= ARM;
            end
          end

          ARM: begin
            if (wipe_valid) begin
              arm_second <= 1'b1;
              if (arm_second) begin
                chip_load <= 1'b1;
                bank_clear <= 1'b1;
                group_en <= ALL_USED;
                state <= RUN;
              end
            end
          end

          RUN: begin
            if (wipe_valid) begin
              chip_load <= 1'b0;
              bank_clear <= 1'b0;
              bank_dump <= 1'b0;
              feed_shift <= 1'b0;
              if (sample_next == 11'(SAMPLES - 1)) begin
                if (!ending) begin
                  bank_dump <= 1'b1;
                  if (final_group) begin
                    ending <= 1'b1;
                    group_en <= LAST_USED;
                  end else begin
                    chip_load <= 1'b1;
                    bank_clear <= 1'b1;
                    group_en <= ALL_USED;
                  end
                end
              end else begin
                feed_shift <= !ending && sample_next[0];
              end
            end

            // Groups with only masked hypotheses stop once the previous group has drained.
            if (drain_on && drain_count == 7'(DRAIN_END)) begin
              if (ending) begin
                group_en <= '0;
              end else if (group == 6'(GROUPS - 1)) begin
                group_en <= LAST_USED;
              end else begin
                group_en <= ALL_USED;
              end
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // GROUP COUNTERS
  // The counters are set again before every run and are not read after a stop, so they ignore
  // start and abort. That keeps those wide terms off the counter paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_next <= '0;
      group <= '0;
      dwell <= '0;
      drain_base <= '0;
      drain_first <= 1'b0;
      drain_final <= 1'b0;
      drain_ends <= 1'b0;
    end else if (wipe_valid) begin
      if (state == ARM && arm_second) begin
        sample_next <= '0;
        group <= '0;
        dwell <= '0;
      end else if (state == RUN) begin
        if (sample_next == 11'(SAMPLES - 1)) begin
          sample_next <= '0;
          if (!ending) begin
            drain_base <= 10'(group) * 10'(TAPS);
            drain_first <= (dwell == '0);
            drain_final <= (dwell == last_dwell);
            drain_ends <= final_group;
            if (!final_group) begin
              if (group == 6'(GROUPS - 1)) begin
                group <= '0;
                dwell <= dwell + 4'd1;
              end else begin
                group <= group + 6'd1;
              end
            end
          end
        end else begin
          sample_next <= sample_next + 11'd1;
        end
      end
    end
  end

  // Taken by the bank with this wipe_valid. The controls are high only in RUN.
  assign feed_pop = wipe_valid && feed_shift;
  assign shadow_go = wipe_valid && chip_load && !halt;

  // CODE READERS
  srch_code #(
    .LANES (LANES)
  ) u_code (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .start       (launch),
    .stop        ((halt && !launch) || finish),
    .code_sel    (search_code),
    .shadow_go   (shadow_go),
    .shadow_busy (shadow_busy),
    .chip_shift  (chip_shift),
    .chip_in     (chip_in),
    .feed_pop    (feed_pop),
    .feed_chip   (feed_in),
    .feed_full   (feed_full),
    .code_req    (code_req),
    .code_addr   (code_addr),
    .code_ack    (code_ack),
    .code_word   (code_word)
  );

  // START TIME
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_armed <= 1'b0;
      start_mark <= '0;
    end else begin
      start_mark <= {start_mark[0], 1'b0};
      if (launch || halt) begin
        start_armed <= launch;
        start_mark <= '0;
      end else if (shadow_go && start_armed) begin
        start_armed <= 1'b0;
        start_mark[0] <= 1'b1;
      end
    end
  end

  // DRAIN
  // Counted from the wipe_valid that takes the dump: the lanes dump 2 cycles later, the bin of
  // hypothesis m is read at 2 + m, the hypothesis enters the energy pipeline at 3 + m, the sum
  // enters the wrapper at 7 + m and the macro writes it at 8 + m.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_on <= 1'b0;
      drain_count <= '0;
      bank_shift <= 1'b0;
    end else if (launch || halt || finish) begin
      drain_on <= 1'b0;
      drain_count <= '0;
      bank_shift <= 1'b0;
    end else begin
      bank_shift <= drain_on && drain_count[0] && (drain_count <= 7'(TAPS - 3));
      if (state == RUN && wipe_valid && bank_dump) begin
        drain_on <= 1'b1;
        drain_count <= 7'd1;
      end else if (drain_on) begin
        drain_count <= drain_count + 7'd1;
        if (drain_count == 7'(DRAIN_END)) begin
          drain_on <= 1'b0;
        end
      end
    end
  end

  // The bin counters are loaded again at every dump and only count during a drain, so they
  // ignore start and abort.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bin <= '0;
      write_bin <= '0;
    end else if (state == RUN && wipe_valid && bank_dump) begin
      read_bin <= 11'(drain_base);
      write_bin <= 11'(drain_base);
    end else begin
      if (read_on) begin
        read_bin <= read_bin + 11'd1;
      end
      if (write_on) begin
        write_bin <= write_bin + 11'd1;
      end
    end
  end

  assign read_on = drain_on && (drain_count >= 7'd2) && (drain_count <= 7'(TAPS + 1));
  assign write_on = drain_on && (drain_count >= 7'd7) && (drain_count <= 7'(TAPS + 6));

  // ENERGY
  srch_energy u_energy (
    .clk       (clk),
    .rst_n     (rst_n),
    .dump_data (bank_dump_data),
    .upper     (!drain_count[0]),
    .square_i  (square_i),
    .square_q  (square_q)
  );

  // NONCOHERENT SUM
  // The read data of bin base + m is registered at 5 + m, the squares and the old sum are added
  // at 6 + m, and the saturated sum enters the wrapper at 7 + m. Read and write are five cycles
  // apart, which puts them on opposite cycles of the macro.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_odd <= 1'b0;
      addend <= '0;
      total <= '0;
    end else begin
      pick_odd <= drain_count[0];
      addend <= drain_first ? 32'd0 : (pick_odd ? mem_rdata[1] : mem_rdata[0]);
      total <= 33'(square_i) + 33'(square_q) + 33'(addend);
    end
  end

  assign sum = total[32] ? '1 : total[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_on <= 1'b0;
      commit_bin <= '0;
      commit_sum <= '0;
    end else begin
      commit_on <= write_on && !halt && write_bin <= 11'd1022;
      commit_bin <= write_bin[9:0];
      commit_sum <= sum;
    end
  end

  // SRAM PORTS
  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      mem_men[macro] = 1'b0;
      mem_wen[macro] = 1'b0;
      mem_addr[macro] = reg_addr[9:1];
      if (write_on && !halt && write_bin <= 11'd1022 && write_bin[0] == macro[0]) begin
        mem_men[macro] = 1'b1;
        mem_wen[macro] = 1'b1;
        mem_addr[macro] = write_bin[9:1];
      end else if (read_on && !halt && !drain_first && read_bin <= 11'd1022 && read_bin[0] == macro[0]) begin
        mem_men[macro] = 1'b1;
        mem_addr[macro] = read_bin[9:1];
      end else if (host_read && reg_addr[0] == macro[0]) begin
        mem_men[macro] = 1'b1;
      end
    end
  end

  sram_512x32 srch_sram0 (
    .clk       (clk),
    .rst_n     (mem_rst_n),
    .test_mode (test_mode),
    .men       (mem_men[0]),
    .wen       (mem_wen[0]),
    .addr      (mem_addr[0]),
    .wdata     (sum),
    .rdata     (mem_rdata[0]),
    .bist_ctl  (bist_ctl),
    .bist_fail (bist_fail[0])
  );

  sram_512x32 srch_sram1 (
    .clk       (clk),
    .rst_n     (mem_rst_n),
    .test_mode (test_mode),
    .men       (mem_men[1]),
    .wen       (mem_wen[1]),
    .addr      (mem_addr[1]),
    .wdata     (sum),
    .rdata     (mem_rdata[1]),
    .bist_ctl  (bist_ctl),
    .bist_fail (bist_fail[1])
  );

  // PEAK AND EVENT TIMES
  assign last_write = commit_on && drain_ends && (commit_bin == 10'd1022);

  // The peak gate opens for every write of the final dwell, which keeps the peak compare off
  // its enable.
  logic t_start_gclk;
  logic t_done_gclk;
  logic peak_gclk;
  logic t_lastwr_gclk;

  clk_gate u_t_start_gate (
    .clk     (clk),
    .enable  (launch || start_mark[1]),
    .test_en (test_mode),
    .gclk    (t_start_gclk)
  );

  clk_gate u_t_done_gate (
    .clk     (clk),
    .enable  (launch || commit_on),
    .test_en (test_mode),
    .gclk    (t_done_gclk)
  );

  clk_gate u_peak_gate (
    .clk     (clk),
    .enable  (launch || (commit_on && drain_final)),
    .test_en (test_mode),
    .gclk    (peak_gclk)
  );

  clk_gate u_t_lastwr_gate (
    .clk     (clk),
    .enable  (launch || last_write),
    .test_en (test_mode),
    .gclk    (t_lastwr_gclk)
  );

  always_ff @(posedge t_start_gclk or negedge rst_n) begin
    if (!rst_n) begin
      t_start <= '0;
    end else if (launch) begin
      t_start <= '0;
    end else if (start_mark[1]) begin
      t_start <= time_now;
    end
  end

  always_ff @(posedge t_done_gclk or negedge rst_n) begin
    if (!rst_n) begin
      t_done <= '0;
    end else if (launch) begin
      t_done <= '0;
    end else if (commit_on) begin
      t_done <= time_now;
    end
  end

  always_ff @(posedge peak_gclk or negedge rst_n) begin
    if (!rst_n) begin
      peak_value <= '0;
      peak_bin <= '0;
    end else if (launch) begin
      peak_value <= '0;
      peak_bin <= '0;
    end else if (commit_on && drain_final && commit_sum > peak_value) begin
      peak_value <= commit_sum;
      peak_bin <= commit_bin;
    end
  end

  always_ff @(posedge t_lastwr_gclk or negedge rst_n) begin
    if (!rst_n) begin
      t_lastwr <= '0;
    end else if (launch) begin
      t_lastwr <= '0;
    end else if (last_write) begin
      t_lastwr <= time_now;
    end
  end

  // HAND-OFF
  // The cycle after the last write never has wipe_valid, so the first smp_valid after the
  // strobe is search sample sample_next + 2.
  assign phase_plain = {1'b0, peak_bin, 1'b0} + 12'(sample_next) + 12'd2;
  assign phase_wrapped = 13'(phase_plain) - 13'd2046;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handoff_step <= 1'b0;
      finish <= 1'b0;
    end else if (launch || halt) begin
      handoff_step <= 1'b0;
      finish <= 1'b0;
    end else begin
      handoff_step <= last_write;
      finish <= handoff_step;
    end
  end

  logic handoff_gclk;

  clk_gate u_handoff_gate (
    .clk     (clk),
    .enable  (launch || handoff_step),
    .test_en (test_mode),
    .gclk    (handoff_gclk)
  );

  always_ff @(posedge handoff_gclk or negedge rst_n) begin
    if (!rst_n) begin
      ho_phase <= '0;
      ho_freq <= '0;
      ho_code_sel <= '0;
    end else if (launch) begin
      ho_phase <= '0;
      ho_freq <= '0;
      ho_code_sel <= '0;
    end else if (!halt && handoff_step) begin
      ho_phase <= phase_wrapped[12] ? phase_plain[10:0] : phase_wrapped[10:0];
      ho_freq <= nco_freq;
      ho_code_sel <= search_code;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      ho_valid <= 1'b0;
    end else begin
      done <= handoff_step && !halt && !launch;
      ho_valid <= handoff_step && !halt && !launch && search_track && !result_invalid && !smp_lock_lost;
    end
  end

  // RESULT FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_done <= 1'b0;
      result_invalid <= 1'b0;
      result_aborted <= 1'b0;
      result_handed <= 1'b0;
    end else if (launch) begin
      result_done <= 1'b0;
      result_invalid <= smp_lock_lost;
      result_aborted <= 1'b0;
      result_handed <= 1'b0;
    end else begin
      if (busy && smp_lock_lost) begin
        result_invalid <= 1'b1;
      end
      if (halt) begin
        result_aborted <= 1'b1;
      end
      if (done) begin
        result_done <= 1'b1;
      end
      if (ho_valid) begin
        result_handed <= 1'b1;
      end
    end
  end

  // REGISTER READS AND WRITES
  assign reg_hit = reg_req && (reg_addr[15:4] == 12'h002);
  assign bin_hit = reg_req && (reg_addr[15:10] == 6'b000010);
  assign host_read = bin_hit && !reg_we && state == IDLE && !drain_on;

  always_comb begin
    reg_value = '0;
    case (reg_index)
      4'h0: reg_value[31:0] = step;
      4'h1: reg_value = {11'd0, result_handed, busy, result_aborted, result_invalid, result_done,
                         6'd0, peak_bin, peak_value};
      4'h2: reg_value[47:0] = t_start;
      4'h3: reg_value[47:0] = t_done;
      4'h4: reg_value[47:0] = t_lastwr;
      4'h5: reg_value = {ho_freq, 17'd0, ho_code_sel, 1'b0, ho_phase};
      4'h6: reg_value = {34'd0, 6'(GROUPS), 2'd0, 6'(LANES), search_track, search_code,
                         search_dwells, search_doppler};
      default: reg_value = '0;
    endcase
  end

  // A register access is answered two cycles after its request rather than one, because the
  // address arrives from across the die. The bus holds the address and data until the answer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_pending <= 1'b0;
      reg_write <= 1'b0;
      reg_index <= '0;
    end else begin
      reg_pending <= reg_hit;
      if (reg_hit) begin
        reg_write <= reg_we;
        reg_index <= reg_addr[3:0];
      end
    end
  end

  // CARRIER STEP REGISTER
  logic step_write;
  logic step_gclk;

  assign step_write = reg_pending & reg_write & (reg_index == 4'h0);

  clk_gate u_step_gate (
    .clk     (clk),
    .enable  (step_write),
    .test_en (test_mode),
    .gclk    (step_gclk)
  );

  always_ff @(posedge step_gclk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (step_write) begin
      step <= reg_wdata[31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_wait <= '0;
      host_macro <= 1'b0;
      host_zero <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      host_wait <= {host_wait[1:0], host_read};
      if (host_read) begin
        host_macro <= reg_addr[0];
        host_zero <= (reg_addr[9:0] == 10'd1023);
      end
      if (reg_pending) begin
        reg_ack <= 1'b1;
        if (!reg_write) begin
          reg_rdata <= reg_value;
        end
      end else if (host_wait[2]) begin
        reg_ack <= 1'b1;
        if (!host_zero) begin
          reg_rdata <= {32'd0, host_macro ? mem_rdata[1] : mem_rdata[0]};
        end
      end else if (bin_hit && !host_read) begin
        reg_ack <= 1'b1;
      end
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!handoff_step || !wipe_valid);
      assert (!reg_pending || !host_wait[2]);
    end
  end

endmodule
