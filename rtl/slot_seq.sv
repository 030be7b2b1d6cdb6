// Slot sequencer: walks the active frame one slot ahead and swaps in a committed next frame.
module slot_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_rst_n,        // SRAM wrappers, not held by memory BIST
  input  logic        test_mode,
  input  logic [47:0] time_now,

  // SLOT CONTROL
  output logic        slot_start,
  output logic [6:0]  slot_index,
  output logic        srch_start,
  output logic        srch_abort,
  output logic [2:0]  srch_code_sel,
  output logic [7:0]  srch_doppler,
  output logic [3:0]  srch_dwells,
  input  logic        srch_busy,
  input  logic        srch_done,
  output logic        trk_enable,
  output logic        trk_after_srch,
  output logic [2:0]  trk_code_sel,
  output logic [7:0]  trk_doppler,
  output logic        tx_enable,
  output logic [2:0]  tx_code_sel,
  output logic [1:0]  tx_queue_sel,
  output logic        tx_data_off,

  // CODE WORDS
  input  logic        srch_code_req,
  input  logic [6:0]  srch_code_addr,
  output logic        srch_code_ack,
  input  logic        trk_code_req,
  input  logic        trk_code_urgent,
  input  logic [6:0]  trk_code_addr,
  output logic        trk_code_ack,
  input  logic        tx_code_req,
  input  logic [6:0]  tx_code_addr,
  output logic        tx_code_ack,
  output logic [63:0] code_word,

  // MEMORY BIST
  input  logic [15:0] bist_ctl,
  output logic [1:0]  bist_fail,

  // REGISTER BUS
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [63:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_refused,
  output logic [63:0] reg_rdata
);

  localparam logic [11:0] PERIOD_LAST = 12'd4091;   // 4,092 cycles per code period
  localparam logic [6:0]  ENTRY_LAST = 7'd127;

  // STATE
  logic        running;
  logic        armed;
  logic        active;                // set when sched_sram1 holds the active frame
  logic        commit_pending;
  logic        commit_taken;          // entry 0 read from the committed frame
  logic [15:0] refused_count;
  logic [47:0] start_time;
  logic        start_reached;

  // READ-AHEAD
  logic        fetch_pending;
  logic [6:0]  fetch_index;
  logic        fetch_first;           // fetch_index is 0
  logic        entry_req;
  logic        entry_grant;
  logic        entry_valid;
  logic        next_fetch;
  logic        fetch_issued;
  logic        fetch_data_valid;
  logic [63:0] fetch_data;
  logic        ahead_valid;
  logic [6:0]  ahead_index;

  // SLOT TIMER
  logic [11:0] cycle_left;
  logic [11:0] period_left;
  logic        slot_end;
  logic        end_coming;
  logic        boundary;
  logic [6:0]  following_index;

  // REGISTER DECODE
  logic        bus_regs;
  logic        bus_frame;
  logic [7:0]  frame_addr;
  logic        frame_we;
  logic        start_write;
  logic        run_cmd;
  logic        stop_cmd;
  logic        commit_cmd;
  logic        stopped;
  logic        swap_now;
  logic        host_refuse;
  logic        host_issue;
  logic [63:0] status_word;
  logic [63:0] regs_word;

  // FRAME SRAM PORTS
  logic        port_men;
  logic [7:0]  port_addr;
  logic        next_men;
  logic        next_wen;
  logic [7:0]  next_addr;
  logic        sram0_men;
  logic        sram0_wen;
  logic [7:0]  sram0_addr;
  logic        sram1_men;
  logic        sram1_wen;
  logic [7:0]  sram1_addr;
  logic [63:0] rdata0;
  logic [63:0] rdata1;
  logic [63:0] next_word;
  logic        next1_fetch;
  logic        next1_read;
  logic        next1_sram;
  logic        next2_fetch;
  logic        next2_read;
  logic        next2_sram;
  logic        next3_fetch;
  logic        next3_read;
  logic        next3_sram;

  // ENTRY READ AHEAD
  logic        entry_search;
  logic        entry_track;
  logic        entry_transmit;
  logic        entry_handoff;
  logic        entry_data_off;
  logic        entry_last;
  logic [2:0]  entry_srch_code;
  logic [2:0]  entry_trk_code;
  logic [2:0]  entry_tx_code;
  logic [1:0]  entry_queue;
  logic [7:0]  entry_srch_doppler;
  logic [7:0]  entry_trk_doppler;
  logic [3:0]  entry_dwells;
  logic [11:0] entry_duration;

  // REGISTER REQUESTS
  // reg_we, reg_addr and reg_wdata stay valid until the ack, so they are used directly after the request cycle.
  // The control decodes and the frame address are registered because reg_addr crosses the die
  // and stop_cmd fans out to every slot register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_regs <= 1'b0;
      bus_frame <= 1'b0;
      frame_addr <= 8'h00;
      frame_we <= 1'b0;
      run_cmd <= 1'b0;
      stop_cmd <= 1'b0;
      commit_cmd <= 1'b0;
      start_write <= 1'b0;
    end else begin
      bus_regs <= reg_req & (reg_addr[15:4] == 12'h006);
      run_cmd <= reg_req & reg_we & (reg_addr == 16'h0060) & reg_wdata[0];
      stop_cmd <= reg_req & reg_we & (reg_addr == 16'h0060) & reg_wdata[1];
      commit_cmd <= reg_req & reg_we & (reg_addr == 16'h0060) & reg_wdata[2];
      start_write <= reg_req & reg_we & (reg_addr == 16'h0062);
      if (reg_req) begin
        frame_addr <= reg_addr[7:0];
        frame_we <= reg_we;
      end
      if (reg_req && reg_addr[15:8] == 8'h01) begin
        bus_frame <= 1'b1;
      end else if (host_refuse || host_issue) begin
        bus_frame <= 1'b0;
      end
    end
  end

  assign stopped = ~running & ~armed;

  // A commit swaps at once when no slot is running to carry it to a boundary.
  assign swap_now = (stopped | stop_cmd) & (commit_cmd | commit_pending);

  // SEQUENCER STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      armed <= 1'b0;
      active <= 1'b0;
      commit_pending <= 1'b0;
      commit_taken <= 1'b0;
    end else begin
      if (stop_cmd) begin
        running <= 1'b0;
        armed <= 1'b0;
      end else if (boundary) begin
        running <= 1'b1;
        armed <= 1'b0;
      end else if (run_cmd && stopped) begin
        armed <= 1'b1;
      end

      if (swap_now || (boundary && commit_taken)) begin
        active <= ~active;
        commit_pending <= 1'b0;
        commit_taken <= 1'b0;
      end else begin
        if (commit_cmd) begin
          commit_pending <= 1'b1;
        end
        if (next_fetch) begin
          commit_taken <= 1'b1;
        end
      end
    end
  end

  // START TIME
  logic start_time_gclk;

  clk_gate u_start_time_gate (
    .clk     (clk),
    .enable  (start_write),
    .test_en (test_mode),
    .gclk    (start_time_gclk)
  );

  always_ff @(posedge start_time_gclk or negedge rst_n) begin
    if (!rst_n) begin
      start_time <= '0;
    end else if (start_write) begin
      start_time <= reg_wdata[47:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_reached <= 1'b0;
    end else begin
      start_reached <= time_now >= start_time;
    end
  end

  // READ-AHEAD REQUEST
  // Entry 0 of a committed frame is read from the next frame's SRAM, and that read takes the commit.
  assign next_fetch = fetch_pending & fetch_first & commit_pending;
  assign entry_req = fetch_pending & ~next_fetch;
  assign fetch_issued = next_fetch | entry_grant;

  assign following_index = (entry_last || ahead_index == ENTRY_LAST) ? 7'd0 : ahead_index + 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pending <= 1'b0;
      fetch_index <= '0;
      fetch_first <= 1'b1;
    end else begin
      if (stop_cmd) begin
        fetch_pending <= 1'b0;
      end else if (boundary) begin
        fetch_pending <= 1'b1;
        fetch_index <= following_index;
        fetch_first <= following_index == 7'd0;
      end else if (run_cmd && stopped) begin
        fetch_pending <= 1'b1;
        fetch_index <= 7'd0;
        fetch_first <= 1'b1;
      end else if (fetch_issued) begin
        fetch_pending <= 1'b0;
      end
    end
  end

  // READ-AHEAD DATA
  assign fetch_data_valid = entry_valid | next3_fetch;
  assign fetch_data = entry_valid ? code_word : next_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_valid <= 1'b0;
      ahead_index <= '0;
      entry_search <= 1'b0;
      entry_track <= 1'b0;
      entry_transmit <= 1'b0;
      entry_handoff <= 1'b0;
      entry_data_off <= 1'b0;
      entry_last <= 1'b0;
      entry_srch_code <= '0;
      entry_trk_code <= '0;
      entry_tx_code <= '0;
      entry_queue <= '0;
      entry_srch_doppler <= '0;
      entry_trk_doppler <= '0;
      entry_dwells <= '0;
      entry_duration <= '0;
    end else begin
      if (stop_cmd || boundary || (run_cmd && stopped)) begin
        ahead_valid <= 1'b0;
      end else if (fetch_data_valid) begin
        ahead_valid <= 1'b1;
        ahead_index <= fetch_index;
        entry_search <= fetch_data[0];
        entry_track <= fetch_data[1];
        entry_transmit <= fetch_data[2];
        entry_handoff <= fetch_data[3];
        entry_data_off <= fetch_data[4];
        entry_last <= fetch_data[7];
        entry_srch_code <= fetch_data[10:8];
        entry_trk_code <= fetch_data[14:12];
        entry_tx_code <= fetch_data[18:16];
        entry_queue <= fetch_data[21:20];
        entry_srch_doppler <= fetch_data[31:24];
        entry_trk_doppler <= fetch_data[39:32];
        entry_dwells <= fetch_data[43:40];
        entry_duration <= fetch_data[59:48];
      end
    end
  end

  // SLOT TIMER
  assign boundary = ~stop_cmd & ((armed & ahead_valid & start_reached) | (running & slot_end));
  assign end_coming = running & (cycle_left == 12'd1) & (period_left == 12'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_left <= '0;
      period_left <= '0;
      slot_end <= 1'b0;
    end else begin
      if (boundary) begin
        cycle_left <= PERIOD_LAST;
        period_left <= entry_duration;
      end else if (running) begin
        if (cycle_left == 12'd0) begin
          cycle_left <= PERIOD_LAST;
          period_left <= period_left - 12'd1;
        end else begin
          cycle_left <= cycle_left - 12'd1;
        end
      end
      slot_end <= end_coming & ~stop_cmd;
    end
  end

  // SLOT OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start <= 1'b0;
      srch_start <= 1'b0;
      srch_abort <= 1'b0;
    end else begin
      slot_start <= boundary;
      srch_start <= boundary & entry_search;
      srch_abort <= running & (end_coming | stop_cmd) & srch_busy & ~srch_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_index <= '0;
      srch_code_sel <= '0;
      srch_doppler <= '0;
      srch_dwells <= '0;
      trk_enable <= 1'b0;
      trk_after_srch <= 1'b0;
      trk_code_sel <= '0;
      trk_doppler <= '0;
      tx_enable <= 1'b0;
      tx_code_sel <= '0;
      tx_queue_sel <= '0;
      tx_data_off <= 1'b0;
    end else if (stop_cmd) begin
      slot_index <= '0;
      srch_code_sel <= '0;
      srch_doppler <= '0;
      srch_dwells <= '0;
      trk_enable <= 1'b0;
      trk_after_srch <= 1'b0;
      trk_code_sel <= '0;
      trk_doppler <= '0;
      tx_enable <= 1'b0;
      tx_code_sel <= '0;
      tx_queue_sel <= '0;
      tx_data_off <= 1'b0;
    end else if (boundary) begin
      slot_index <= ahead_index;
      srch_code_sel <= entry_srch_code;
      srch_doppler <= entry_srch_doppler;
      srch_dwells <= entry_dwells;
      trk_enable <= entry_track;
      trk_after_srch <= entry_search & entry_handoff;
      trk_code_sel <= entry_trk_code;
      trk_doppler <= entry_trk_doppler;
      tx_enable <= entry_transmit;
      tx_code_sel <= entry_tx_code;
      tx_queue_sel <= entry_queue;
      tx_data_off <= entry_data_off;
    end
  end

  // CODE PORT ON THE ACTIVE FRAME
  code_port u_code_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .active          (active),
    .srch_code_req   (srch_code_req),
    .srch_code_addr  (srch_code_addr),
    .srch_code_ack   (srch_code_ack),
    .trk_code_req    (trk_code_req),
    .trk_code_urgent (trk_code_urgent),
    .trk_code_addr   (trk_code_addr),
    .trk_code_ack    (trk_code_ack),
    .tx_code_req     (tx_code_req),
    .tx_code_addr    (tx_code_addr),
    .tx_code_ack     (tx_code_ack),
    .code_word       (code_word),
    .entry_req       (entry_req),
    .entry_index     (fetch_index),
    .entry_grant     (entry_grant),
    .entry_valid     (entry_valid),
    .port_men        (port_men),
    .port_addr       (port_addr),
    .rdata0          (rdata0),
    .rdata1          (rdata1)
  );

  // HOST ON THE NEXT FRAME
  // Writes are refused from the commit until the swap, so the committed frame stays as it was taken.
  assign host_refuse = bus_frame & frame_we & commit_pending;
  assign host_issue = bus_frame & ~host_refuse & ~next_fetch;

  assign next_men = next_fetch | host_issue;
  assign next_wen = host_issue & frame_we;
  assign next_addr = next_fetch ? 8'h00 : frame_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next1_fetch <= 1'b0;
      next1_read <= 1'b0;
      next1_sram <= 1'b0;
      next2_fetch <= 1'b0;
      next2_read <= 1'b0;
      next2_sram <= 1'b0;
      next3_fetch <= 1'b0;
      next3_read <= 1'b0;
      next3_sram <= 1'b0;
    end else begin
      next1_fetch <= next_fetch;
      next1_read <= host_issue & ~frame_we;
      next1_sram <= ~active;
      next2_fetch <= next1_fetch;
      next2_read <= next1_read;
      next2_sram <= next1_sram;
      next3_fetch <= next2_fetch;
      next3_read <= next2_read;
      next3_sram <= next2_sram;
    end
  end

  assign next_word = next3_sram ? rdata1 : rdata0;

  // FRAME SRAMS
  assign sram0_men = active ? next_men : port_men;
  assign sram0_wen = active & next_wen;
  assign sram0_addr = active ? next_addr : port_addr;
  assign sram1_men = active ? port_men : next_men;
  assign sram1_wen = ~active & next_wen;
  assign sram1_addr = active ? port_addr : next_addr;

  sram_256x64 sched_sram0 (
    .clk       (clk),
    .rst_n     (mem_rst_n),
    .test_mode (test_mode),
    .men       (sram0_men),
    .wen       (sram0_wen),
    .addr      (sram0_addr),
    .wdata     (reg_wdata),
    .rdata     (rdata0),
    .bist_ctl  (bist_ctl),
    .bist_fail (bist_fail[0])
  );

  sram_256x64 sched_sram1 (
    .clk       (clk),
    .rst_n     (mem_rst_n),
    .test_mode (test_mode),
    .men       (sram1_men),
    .wen       (sram1_wen),
    .addr      (sram1_addr),
    .wdata     (reg_wdata),
    .rdata     (rdata1),
    .bist_ctl  (bist_ctl),
    .bist_fail (bist_fail[1])
  );

  // REGISTER READS
  assign status_word = {32'd0, refused_count, 1'b0, slot_index, 3'd0, commit_taken, commit_pending, active, armed, running};

  always_comb begin
    case (reg_addr[3:0])
      4'h1: regs_word = status_word;
      4'h2: regs_word = {16'd0, start_time};
      default: regs_word = '0;
    endcase
  end

  // REGISTER ANSWERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_refused <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= bus_regs | host_refuse | (host_issue & frame_we) | next3_read;
      reg_refused <= host_refuse;
      if (bus_regs && !reg_we) begin
        reg_rdata <= regs_word;
      end else if (next3_read) begin
        reg_rdata <= next_word;
      end else begin
        reg_rdata <= '0;
      end
    end
  end

  logic refused_gclk;

  clk_gate u_refused_gate (
    .clk     (clk),
    .enable  (host_refuse),
    .test_en (test_mode),
    .gclk    (refused_gclk)
  );

  always_ff @(posedge refused_gclk or negedge rst_n) begin
    if (!rst_n) begin
      refused_count <= '0;
    end else if (host_refuse) begin
      refused_count <= refused_count + 16'd1;
    end
  end

  // CHECKS
  boundary_has_entry: assert property (@(posedge clk) disable iff (!rst_n) !boundary || ahead_valid);
  one_answer: assert property (@(posedge clk) disable iff (!rst_n) !(bus_regs && next3_read));

endmodule
