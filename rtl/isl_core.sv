// Core logic of DIVEST-ISL between the pad ring and the TAP.
module isl_core #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // CONVERTER
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [7:0]  adc_i,
  input  logic [7:0]  adc_q,

  // PAYLOAD
  input  logic        slot_pulse,

  // HOST LINKS
  output logic        host_clk,
  input  logic [7:0]  host_rx_data,
  input  logic        host_rx_valid,
  output logic        host_rx_ready,
  output logic [7:0]  host_tx_data,
  output logic        host_tx_valid,
  input  logic        host_tx_ready,

  // MODULATOR
  output logic        mod_clk,
  output logic [7:0]  mod_sym,
  output logic        mod_valid,
  output logic        mod_tx_en,

  // MEMORY BIST FROM THE TAP
  input  logic        mbist_start_tck,   // level, tck domain
  output logic        mbist_busy,
  output logic        mbist_done,
  output logic [9:0]  mbist_fail
);

  // RESETS
  logic core_rst_n;
  logic func_rst_n;
  logic mbist_hold;

  reset_sync u_rst_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  // Memory BIST holds every functional unit in reset for the whole run. The hold flop sits on
  // a scan chain, so test mode takes it out of the reset while the chains shift.
  assign func_rst_n = core_rst_n & (~mbist_hold | test_mode);

  // TIME AND SAMPLES
  logic [47:0] time_now;
  logic        smp_valid;
  logic [7:0]  smp_i;
  logic [7:0]  smp_q;
  logic [47:0] smp_tag;
  logic        smp_lock_lost;

  // REGISTER BUS
  logic        bus_req;
  logic        bus_we;
  logic [15:0] bus_addr;
  logic [63:0] bus_wdata;
  logic        smp_reg_req;
  logic        smp_reg_we;
  logic [15:0] smp_reg_addr;
  logic [63:0] smp_reg_wdata;
  logic        srch_reg_req;
  logic        srch_reg_we;
  logic [15:0] srch_reg_addr;
  logic [63:0] srch_reg_wdata;
  logic        trk_reg_req;
  logic        trk_reg_we;
  logic [15:0] trk_reg_addr;
  logic [63:0] trk_reg_wdata;
  logic        rng_reg_req;
  logic        rng_reg_we;
  logic [15:0] rng_reg_addr;
  logic [63:0] rng_reg_wdata;
  logic        seq_reg_req;
  logic        seq_reg_we;
  logic [15:0] seq_reg_addr;
  logic [63:0] seq_reg_wdata;
  logic        rly_reg_req;
  logic        rly_reg_we;
  logic [15:0] rly_reg_addr;
  logic [63:0] rly_reg_wdata;
  logic        smp_reg_ack;
  logic [63:0] smp_reg_rdata;
  logic        srch_reg_ack;
  logic [63:0] srch_reg_rdata;
  logic        trk_reg_ack;
  logic [63:0] trk_reg_rdata;
  logic        rng_reg_ack;
  logic [63:0] rng_reg_rdata;
  logic        seq_reg_ack;
  logic        seq_reg_refused;
  logic [63:0] seq_reg_rdata;
  logic        rly_reg_ack;
  logic [63:0] rly_reg_rdata;
  logic        reg_ack;
  logic        reg_refused;
  logic [63:0] reg_rdata;

  // Units answer only their own addresses and drive zero data otherwise.
  assign reg_ack = smp_reg_ack | srch_reg_ack | trk_reg_ack | rng_reg_ack | seq_reg_ack | rly_reg_ack;
  assign reg_refused = seq_reg_refused;
  assign reg_rdata = smp_reg_rdata | srch_reg_rdata | trk_reg_rdata | rng_reg_rdata | seq_reg_rdata | rly_reg_rdata;

  // SLOT CONTROL
  logic        slot_start;
  logic [6:0]  slot_index;
  logic        srch_start;
  logic        srch_abort;
  logic [2:0]  srch_code_sel;
  logic [7:0]  srch_doppler;
  logic [3:0]  srch_dwells;
  logic        srch_busy;
  logic        srch_done;
  logic        trk_enable;
  logic        trk_after_srch;
  logic [2:0]  trk_code_sel;
  logic [7:0]  trk_doppler;
  logic        tx_enable;
  logic [2:0]  tx_code_sel;
  logic [1:0]  tx_queue_sel;
  logic        tx_data_off;

  // CODE WORDS FROM THE ACTIVE FRAME
  logic        srch_code_req;
  logic [6:0]  srch_code_addr;
  logic        srch_code_ack;
  logic        trk_code_req;
  logic        trk_code_urgent;
  logic [6:0]  trk_code_addr;
  logic        trk_code_ack;
  logic        tx_code_req;
  logic [6:0]  tx_code_addr;
  logic        tx_code_ack;
  logic [63:0] code_word;

  // SEARCH PATH
  logic [31:0] srch_freq;
  logic        srch_nco_clear;
  logic        wipe_valid;
  logic [3:0]  wipe_i;
  logic [3:0]  wipe_q;
  logic        bank_clear;
  logic        bank_dump;
  logic        bank_shift;
  logic [63:0] bank_dump_data;
  logic        bank_chip_load;
  logic        bank_chip_shift;
  logic        bank_chip_in;
  logic        bank_feed_shift;
  logic        bank_feed_in;
  logic [(LANES + 7) / 8 - 1:0] bank_group_en;

  // HAND-OFF
  logic        ho_valid;
  logic [10:0] ho_phase;
  logic [31:0] ho_freq;
  logic [2:0]  ho_code_sel;

  // TRACKING TO RANGING
  logic        trk_epoch;
  logic        trk_lock;
  logic [25:0] trk_code_phase;
  logic [31:0] trk_carrier_phase;
  logic [15:0] trk_cn0;
  logic        tx_epoch;

  // HOST TO RELAY QUEUES
  logic        rly_hdr_valid;
  logic [1:0]  rly_hdr_queue;
  logic [7:0]  rly_hdr_len;
  logic        rly_hdr_fit;
  logic        rly_wr_valid;
  logic [7:0]  rly_wr_data;
  logic        rly_wr_commit;
  logic        rly_wr_abort;

  // MEMORY BIST BUS
  logic [15:0] bist_ctl;
  logic [1:0]  srch_bist_fail;
  logic [1:0]  rec_bist_fail;
  logic [1:0]  sched_bist_fail;
  logic [3:0]  rq_bist_fail;

  // REGISTER BUS STAGES
  // Every unit takes the bus through a stage of its own, placed beside it, so a request reaches
  // the unit one cycle after host_if raises it. The answers are not staged. Each stage loads
  // only on its own unit's addresses, so synthesis cannot merge two stages into one.
  bus_stage #(
    .BLOCK_BASE  (16'h0010),
    .BLOCK_MASK  (16'hFFF0),
    .WINDOW_BASE (16'h0010),
    .WINDOW_MASK (16'hFFF0)
  ) u_smp_stage (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .bus_req   (bus_req),
    .bus_we    (bus_we),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .reg_req   (smp_reg_req),
    .reg_we    (smp_reg_we),
    .reg_addr  (smp_reg_addr),
    .reg_wdata (smp_reg_wdata)
  );

  bus_stage #(
    .BLOCK_BASE  (16'h0020),
    .BLOCK_MASK  (16'hFFF0),
    .WINDOW_BASE (16'h0800),
    .WINDOW_MASK (16'hFC00)
  ) u_srch_stage (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .bus_req   (bus_req),
    .bus_we    (bus_we),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .reg_req   (srch_reg_req),
    .reg_we    (srch_reg_we),
    .reg_addr  (srch_reg_addr),
    .reg_wdata (srch_reg_wdata)
  );

  bus_stage #(
    .BLOCK_BASE  (16'h0030),
    .BLOCK_MASK  (16'hFFF0),
    .WINDOW_BASE (16'h0030),
    .WINDOW_MASK (16'hFFF0)
  ) u_trk_stage (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .bus_req   (bus_req),
    .bus_we    (bus_we),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .reg_req   (trk_reg_req),
    .reg_we    (trk_reg_we),
    .reg_addr  (trk_reg_addr),
    .reg_wdata (trk_reg_wdata)
  );

  bus_stage #(
    .BLOCK_BASE  (16'h0040),
    .BLOCK_MASK  (16'hFFE0),
    .WINDOW_BASE (16'h0400),
    .WINDOW_MASK (16'hFC00)
  ) u_rng_stage (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .bus_req   (bus_req),
    .bus_we    (bus_we),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .reg_req   (rng_reg_req),
    .reg_we    (rng_reg_we),
    .reg_addr  (rng_reg_addr),
    .reg_wdata (rng_reg_wdata)
  );

  bus_stage #(
    .BLOCK_BASE  (16'h0060),
    .BLOCK_MASK  (16'hFFF0),
    .WINDOW_BASE (16'h0100),
    .WINDOW_MASK (16'hFF00)
  ) u_seq_stage (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .bus_req   (bus_req),
    .bus_we    (bus_we),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .reg_req   (seq_reg_req),
    .reg_we    (seq_reg_we),
    .reg_addr  (seq_reg_addr),
    .reg_wdata (seq_reg_wdata)
  );

  bus_stage #(
    .BLOCK_BASE  (16'h0070),
    .BLOCK_MASK  (16'hFFF0),
    .WINDOW_BASE (16'h0070),
    .WINDOW_MASK (16'hFFF0)
  ) u_rly_stage (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .bus_req   (bus_req),
    .bus_we    (bus_we),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .reg_req   (rly_reg_req),
    .reg_we    (rly_reg_we),
    .reg_addr  (rly_reg_addr),
    .reg_wdata (rly_reg_wdata)
  );

  // UNITS
  smp_port u_smp_port (
    .clk           (clk),
    .rst_n         (func_rst_n),
    .test_mode     (test_mode),
    .adc_clk       (adc_clk),
    .adc_rst_n     (adc_rst_n),
    .adc_i         (adc_i),
    .adc_q         (adc_q),
    .time_now      (time_now),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_tag       (smp_tag),
    .smp_lock_lost (smp_lock_lost),
    .reg_req       (smp_reg_req),
    .reg_we        (smp_reg_we),
    .reg_addr      (smp_reg_addr),
    .reg_wdata     (smp_reg_wdata),
    .reg_ack       (smp_reg_ack),
    .reg_rdata     (smp_reg_rdata)
  );

  srch_nco u_srch_nco (
    .clk        (clk),
    .rst_n      (func_rst_n),
    .test_mode  (test_mode),
    .freq       (srch_freq),
    .clear      (srch_nco_clear),
    .smp_valid  (smp_valid),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .wipe_valid (wipe_valid),
    .wipe_i     (wipe_i),
    .wipe_q     (wipe_q)
  );

  srch_bank #(
    .LANES (LANES)
  ) u_srch_bank (
    .clk        (clk),
    .rst_n      (func_rst_n),
    .test_mode  (test_mode),
    .group_en   (bank_group_en),
    .wipe_valid (wipe_valid),
    .wipe_i     (wipe_i),
    .wipe_q     (wipe_q),
    .chip_load  (bank_chip_load),
    .chip_shift (bank_chip_shift),
    .chip_in    (bank_chip_in),
    .feed_shift (bank_feed_shift),
    .feed_in    (bank_feed_in),
    .clear      (bank_clear),
    .dump       (bank_dump),
    .shift      (bank_shift),
    .dump_data  (bank_dump_data)
  );

  srch_accum #(
    .LANES (LANES)
  ) u_srch_accum (
    .clk            (clk),
    .rst_n          (func_rst_n),
    .mem_rst_n      (core_rst_n),
    .test_mode      (test_mode),
    .time_now       (time_now),
    .smp_lock_lost  (smp_lock_lost),
    .start          (srch_start),
    .abort          (srch_abort),
    .code_sel       (srch_code_sel),
    .doppler        (srch_doppler),
    .dwells         (srch_dwells),
    .busy           (srch_busy),
    .done           (srch_done),
    .track_after    (trk_after_srch),
    .nco_freq       (srch_freq),
    .nco_clear      (srch_nco_clear),
    .wipe_valid     (wipe_valid),
    .group_en       (bank_group_en),
    .bank_clear     (bank_clear),
    .bank_dump      (bank_dump),
    .bank_shift     (bank_shift),
    .bank_dump_data (bank_dump_data),
    .chip_load      (bank_chip_load),
    .chip_shift     (bank_chip_shift),
    .chip_in        (bank_chip_in),
    .feed_shift     (bank_feed_shift),
    .feed_in        (bank_feed_in),
    .code_req       (srch_code_req),
    .code_addr      (srch_code_addr),
    .code_ack       (srch_code_ack),
    .code_word      (code_word),
    .ho_valid       (ho_valid),
    .ho_phase       (ho_phase),
    .ho_freq        (ho_freq),
    .ho_code_sel    (ho_code_sel),
    .bist_ctl       (bist_ctl),
    .bist_fail      (srch_bist_fail),
    .reg_req        (srch_reg_req),
    .reg_we         (srch_reg_we),
    .reg_addr       (srch_reg_addr),
    .reg_wdata      (srch_reg_wdata),
    .reg_ack        (srch_reg_ack),
    .reg_rdata      (srch_reg_rdata)
  );

  trk_chan u_trk_chan (
    .clk            (clk),
    .rst_n          (func_rst_n),
    .test_mode      (test_mode),
    .time_now       (time_now),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .enable         (trk_enable),
    .code_sel       (trk_code_sel),
    .doppler        (trk_doppler),
    .ho_valid       (ho_valid),
    .ho_phase       (ho_phase),
    .ho_freq        (ho_freq),
    .ho_code_sel    (ho_code_sel),
    .code_req       (trk_code_req),
    .code_urgent    (trk_code_urgent),
    .code_addr      (trk_code_addr),
    .code_ack       (trk_code_ack),
    .code_word      (code_word),
    .epoch          (trk_epoch),
    .lock           (trk_lock),
    .code_phase     (trk_code_phase),
    .carrier_phase  (trk_carrier_phase),
    .cn0            (trk_cn0),
    .reg_req        (trk_reg_req),
    .reg_we         (trk_reg_we),
    .reg_addr       (trk_reg_addr),
    .reg_wdata      (trk_reg_wdata),
    .reg_ack        (trk_reg_ack),
    .reg_rdata      (trk_reg_rdata)
  );

  rng_time u_rng_time (
    .clk               (clk),
    .rst_n             (func_rst_n),
    .mem_rst_n         (core_rst_n),
    .test_mode         (test_mode),
    .slot_pulse        (slot_pulse),
    .time_now          (time_now),
    .slot_start        (slot_start),
    .slot_index        (slot_index),
    .trk_epoch         (trk_epoch),
    .trk_lock          (trk_lock),
    .trk_code_phase    (trk_code_phase),
    .trk_carrier_phase (trk_carrier_phase),
    .trk_cn0           (trk_cn0),
    .tx_epoch          (tx_epoch),
    .bist_ctl          (bist_ctl),
    .bist_fail         (rec_bist_fail),
    .reg_req           (rng_reg_req),
    .reg_we            (rng_reg_we),
    .reg_addr          (rng_reg_addr),
    .reg_wdata         (rng_reg_wdata),
    .reg_ack           (rng_reg_ack),
    .reg_rdata         (rng_reg_rdata)
  );

  slot_seq u_slot_seq (
    .clk             (clk),
    .rst_n           (func_rst_n),
    .mem_rst_n       (core_rst_n),
    .test_mode       (test_mode),
    .time_now        (time_now),
    .slot_start      (slot_start),
    .slot_index      (slot_index),
    .srch_start      (srch_start),
    .srch_abort      (srch_abort),
    .srch_code_sel   (srch_code_sel),
    .srch_doppler    (srch_doppler),
    .srch_dwells     (srch_dwells),
    .srch_busy       (srch_busy),
    .srch_done       (srch_done),
    .trk_enable      (trk_enable),
    .trk_after_srch  (trk_after_srch),
    .trk_code_sel    (trk_code_sel),
    .trk_doppler     (trk_doppler),
    .tx_enable       (tx_enable),
    .tx_code_sel     (tx_code_sel),
    .tx_queue_sel    (tx_queue_sel),
    .tx_data_off     (tx_data_off),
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
    .bist_ctl        (bist_ctl),
    .bist_fail       (sched_bist_fail),
    .reg_req         (seq_reg_req),
    .reg_we          (seq_reg_we),
    .reg_addr        (seq_reg_addr),
    .reg_wdata       (seq_reg_wdata),
    .reg_ack         (seq_reg_ack),
    .reg_refused     (seq_reg_refused),
    .reg_rdata       (seq_reg_rdata)
  );

  relay u_relay (
    .clk          (clk),
    .rst_n        (func_rst_n),
    .clk_rst_n    (core_rst_n),
    .board_rst_n  (rst_n),
    .test_mode    (test_mode),
    .mod_clk      (mod_clk),
    .mod_sym      (mod_sym),
    .mod_valid    (mod_valid),
    .mod_tx_en    (mod_tx_en),
    .tx_enable    (tx_enable),
    .tx_code_sel  (tx_code_sel),
    .tx_queue_sel (tx_queue_sel),
    .tx_data_off  (tx_data_off),
    .tx_epoch     (tx_epoch),
    .code_req     (tx_code_req),
    .code_addr    (tx_code_addr),
    .code_ack     (tx_code_ack),
    .code_word    (code_word),
    .hdr_valid    (rly_hdr_valid),
    .hdr_queue    (rly_hdr_queue),
    .hdr_len      (rly_hdr_len),
    .hdr_fit      (rly_hdr_fit),
    .wr_valid     (rly_wr_valid),
    .wr_data      (rly_wr_data),
    .wr_commit    (rly_wr_commit),
    .wr_abort     (rly_wr_abort),
    .bist_ctl     (bist_ctl),
    .bist_fail    (rq_bist_fail),
    .reg_req      (rly_reg_req),
    .reg_we       (rly_reg_we),
    .reg_addr     (rly_reg_addr),
    .reg_wdata    (rly_reg_wdata),
    .reg_ack      (rly_reg_ack),
    .reg_rdata    (rly_reg_rdata)
  );

  // The host links take the BIST hold themselves, at a host_clk edge.
  host_if u_host_if (
    .clk           (clk),
    .clk_rst_n     (core_rst_n),
    .hold          (mbist_hold),
    .test_mode     (test_mode),
    .board_rst_n   (rst_n),
    .host_clk      (host_clk),
    .rx_data       (host_rx_data),
    .rx_valid      (host_rx_valid),
    .rx_ready      (host_rx_ready),
    .tx_data       (host_tx_data),
    .tx_valid      (host_tx_valid),
    .tx_ready      (host_tx_ready),
    .reg_req       (bus_req),
    .reg_we        (bus_we),
    .reg_addr      (bus_addr),
    .reg_wdata     (bus_wdata),
    .reg_ack       (reg_ack),
    .reg_refused   (reg_refused),
    .reg_rdata     (reg_rdata),
    .rly_hdr_valid (rly_hdr_valid),
    .rly_hdr_queue (rly_hdr_queue),
    .rly_hdr_len   (rly_hdr_len),
    .rly_hdr_fit   (rly_hdr_fit),
    .rly_wr_valid  (rly_wr_valid),
    .rly_wr_data   (rly_wr_data),
    .rly_wr_commit (rly_wr_commit),
    .rly_wr_abort  (rly_wr_abort)
  );

  mbist u_mbist (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .start_tck  (mbist_start_tck),
    .hold       (mbist_hold),
    .busy       (mbist_busy),
    .done       (mbist_done),
    .bist_ctl   (bist_ctl),
    .fail_in    ({rq_bist_fail, sched_bist_fail, rec_bist_fail, srch_bist_fail}),
    .fail       (mbist_fail)
  );

endmodule
