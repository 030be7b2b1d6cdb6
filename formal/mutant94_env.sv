// Search accumulator in functional, BIST and test mode, with the bus and BIST timing that the chip gives it.
module mutant94_env #(
  parameter int LANES = 16  // as divest_isl builds it
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        hold,
  input  logic        test_mode,
  input  logic        start,
  input  logic        abort,
  input  logic [2:0]  code_sel,
  input  logic [7:0]  doppler,
  input  logic [3:0]  dwells,
  input  logic        track_after,
  input  logic [47:0] time_now,
  input  logic        smp_lock_lost,
  input  logic        wipe_valid,
  input  logic [63:0] bank_dump_data,
  input  logic        code_ack,
  input  logic [63:0] code_word,
  input  logic [15:0] bist_ctl,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [63:0] reg_wdata,
  output logic        busy,
  output logic        done,
  output logic [31:0] nco_freq,
  output logic        nco_clear,
  output logic [(LANES + 7) / 8 - 1:0] group_en,
  output logic        bank_clear,
  output logic        bank_dump,
  output logic        bank_shift,
  output logic        chip_load,
  output logic        chip_shift,
  output logic        chip_in,
  output logic        feed_shift,
  output logic        feed_in,
  output logic        code_req,
  output logic [6:0]  code_addr,
  output logic        ho_valid,
  output logic [10:0] ho_phase,
  output logic [31:0] ho_freq,
  output logic [2:0]  ho_code_sel,
  output logic [1:0]  bist_fail,
  output logic        reg_ack,
  output logic [63:0] reg_rdata,
  output logic [31:0] seen_write0,
  output logic [31:0] seen_write1,
  output logic [31:0] seen_commit,
  output logic [31:0] seen_check0,
  output logic [31:0] seen_check1
);

  logic unit_rst_n;
  logic enable_d1;
  logic enable_d2;
  logic read_d1;
  logic read_d2;
  logic request_d1;
  logic request_d2;
  logic request_d3;

  // The units leave reset with the hold, and test mode takes them out of it, as in isl_core.
  assign unit_rst_n = core_rst_n & (~hold | test_mode);

  // CLOCK
  // Every step is half a clk period, so the latch of each clock gate is modelled as it is.
  mutant94_clock u_clock (
    .clk (clk)
  );

  mutant94_mode u_mode (
    .test_mode (test_mode)
  );

  `ACCUM #(
    .LANES (LANES)
  ) u_accum (
    .clk            (clk),
    .rst_n          (unit_rst_n),
    .mem_rst_n      (core_rst_n),
    .test_mode      (test_mode),
    .time_now       (time_now),
    .smp_lock_lost  (smp_lock_lost),
    .start          (start),
    .abort          (abort),
    .code_sel       (code_sel),
    .doppler        (doppler),
    .dwells         (dwells),
    .busy           (busy),
    .done           (done),
    .track_after    (track_after),
    .nco_freq       (nco_freq),
    .nco_clear      (nco_clear),
    .wipe_valid     (wipe_valid),
    .group_en       (group_en),
    .bank_clear     (bank_clear),
    .bank_dump      (bank_dump),
    .bank_shift     (bank_shift),
    .bank_dump_data (bank_dump_data),
    .chip_load      (chip_load),
    .chip_shift     (chip_shift),
    .chip_in        (chip_in),
    .feed_shift     (feed_shift),
    .feed_in        (feed_in),
    .code_req       (code_req),
    .code_addr      (code_addr),
    .code_ack       (code_ack),
    .code_word      (code_word),
    .ho_valid       (ho_valid),
    .ho_phase       (ho_phase),
    .ho_freq        (ho_freq),
    .ho_code_sel    (ho_code_sel),
    .bist_ctl       (bist_ctl),
    .bist_fail      (bist_fail),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata)
  );

  // OBSERVED WORDS
  // The write data counts only in a functional write, the sum only in a commit, and the read
  // data of each macro only where its collar compares it.
  assign seen_write0 = (u_accum.srch_sram0.men_q && u_accum.srch_sram0.wen_q && !u_accum.srch_sram0.bist_en_q) ?
                       u_accum.srch_sram0.wdata_q : 32'd0;
  assign seen_write1 = (u_accum.srch_sram1.men_q && u_accum.srch_sram1.wen_q && !u_accum.srch_sram1.bist_en_q) ?
                       u_accum.srch_sram1.wdata_q : 32'd0;
  assign seen_commit = u_accum.commit_on ? u_accum.commit_sum : 32'd0;
  assign seen_check0 = u_accum.srch_sram0.bist_check_q ? u_accum.srch_sram0.dout_q : 32'd0;
  assign seen_check1 = u_accum.srch_sram1.bist_check_q ? u_accum.srch_sram1.dout_q : 32'd0;

  // INPUT HISTORY
  // The BIST history clears with a core reset, as the registers of mbist and the wrappers do.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      enable_d1 <= 1'b0;
      enable_d2 <= 1'b0;
      read_d1 <= 1'b0;
      read_d2 <= 1'b0;
    end else begin
      enable_d1 <= bist_ctl[0];
      enable_d2 <= enable_d1;
      read_d1 <= bist_ctl[0] && bist_ctl[1] && !bist_ctl[2] && bist_ctl[3];
      read_d2 <= read_d1;
    end
  end

  always_ff @(posedge clk) begin
    request_d1 <= reg_req;
    request_d2 <= request_d1;
    request_d3 <= request_d2;
  end

  // ENVIRONMENT
  // mbist drives bist_ctl only from ENTER to DRAIN and raises its hold from HOLD to the end of
  // EXIT, so the hold or a core reset is present in every cycle with BIST_EN set and in the two
  // cycles after it. In test mode the units run through the hold and the reset may be a single
  // cycle. A check always comes two cycles after a read, and host_if raises a bus request only
  // after the previous access has ended, which for a bin read is four cycles later.
  always_comb begin
    assume (!(bist_ctl[0] || enable_d1 || enable_d2) || !(core_rst_n && !hold));
    assume (!bist_ctl[14] || read_d2);
    assume (!reg_req || !(request_d1 || request_d2 || request_d3));
  end

  // DRAIN INVARIANTS
  // These are asserted, so they are proved with the rest. They keep the induction out of drain
  // states that no dump leads to, such as a write with no read of its bin five cycles before.
  logic [6:0]  drain_count;
  logic [10:0] drain_base;
  logic [10:0] reads_done;   // bins read so far in this drain
  logic [10:0] writes_done;  // bins written so far

  assign drain_count = u_accum.drain_count;
  assign drain_base = 11'(u_accum.drain_base);
  assign reads_done = (drain_count < 7'd2) ? 11'd0 :
                      (drain_count > 7'(u_accum.TAPS + 2)) ? 11'(u_accum.TAPS) : 11'(drain_count - 7'd2);
  assign writes_done = (drain_count < 7'd7) ? 11'd0 : 11'(drain_count - 7'd7);

  always_comb begin
    assert (u_accum.drain_base % 10'(u_accum.TAPS) == 10'd0);
    if (u_accum.drain_on) begin
      assert (drain_count >= 7'd1 && drain_count <= 7'(u_accum.DRAIN_END));
      assert (u_accum.state == u_accum.RUN);
      assert (u_accum.sample_next <= 11'(drain_count));
      assert (u_accum.read_bin == drain_base + reads_done);
      assert (u_accum.write_bin == drain_base + writes_done);
    end else begin
      assert (drain_count == 7'd0 || drain_count == 7'(u_accum.DRAIN_END + 1));
    end
    if (u_accum.bank_dump) begin
      assert (u_accum.state == u_accum.RUN && u_accum.sample_next == 11'd0 && !u_accum.drain_on);
    end
  end

endmodule
