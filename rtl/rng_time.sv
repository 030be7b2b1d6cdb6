// Time counter, slot-pulse alignment, slot record log and two-way range computation.
module rng_time (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_rst_n,   // SRAM wrappers, not held by memory BIST
  input  logic        test_mode,

  input  logic        slot_pulse,
  output logic [47:0] time_now,

  input  logic        slot_start,
  input  logic [6:0]  slot_index,
  input  logic        trk_epoch,
  input  logic        trk_lock,
  input  logic [25:0] trk_code_phase,
  input  logic [31:0] trk_carrier_phase,
  input  logic [15:0] trk_cn0,
  input  logic        tx_epoch,

  input  logic [15:0] bist_ctl,
  output logic [1:0]  bist_fail,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [63:0] reg_wdata,
  output logic        reg_ack,
  output logic [63:0] reg_rdata
);

  localparam logic [15:0] ADDR_TIME_NOW   = 16'h0040;
  localparam logic [15:0] ADDR_PEER_0     = 16'h0050;

  // The wrappers give read data three cycles after the request cycle.
  typedef enum logic [3:0] {
    RANGE_IDLE,
    RANGE_READ_0,
    RANGE_READ_1,
    RANGE_WAIT,
    RANGE_LOAD_0,
    RANGE_LOAD_1,
    RANGE_OP1_LOW,
    RANGE_OP1_HIGH,
    RANGE_OP2_LOW,
    RANGE_OP2_HIGH,
    RANGE_OP3_LOW,
    RANGE_OP3_HIGH
  } range_state_t;

  // SLOT PULSE
  logic pulse_sync;
  logic pulse_prev;
  logic pulse_rise;
  logic pulse_event;            // cycle a + 3

  sync_2ff #(
    .WIDTH (1),
    .INIT  (1'b0)
  ) u_pulse_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (slot_pulse),
    .q     (pulse_sync)
  );

  assign pulse_rise = pulse_sync && !pulse_prev;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_prev <= 1'b0;
      pulse_event <= 1'b0;
    end else begin
      pulse_prev <= pulse_sync;
      pulse_event <= pulse_rise;
    end
  end

  // TIME COUNTER
  logic [23:0] time_low;
  logic [23:0] time_high;
  logic        low_wraps;         // time_low is all ones in this cycle
  logic [47:0] align_value;
  logic        align_arm;
  logic        aligned;
  logic        align_load;

  assign align_load = pulse_rise && align_arm;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_low <= '0;
      low_wraps <= 1'b0;
    end else if (align_load) begin
      time_low <= align_value[23:0];
      low_wraps <= align_value[23:0] == 24'hFF_FFFF;
    end else begin
      time_low <= time_low + 24'd1;
      low_wraps <= time_low == 24'hFF_FFFE;
    end
  end

  logic time_high_gclk;

  clk_gate u_time_high_gate (
    .clk     (clk),
    .enable  (align_load || low_wraps),
    .test_en (test_mode),
    .gclk    (time_high_gclk)
  );

  always_ff @(posedge time_high_gclk or negedge rst_n) begin
    if (!rst_n) begin
      time_high <= '0;
    end else if (align_load) begin
      time_high <= align_value[47:24];
    end else if (low_wraps) begin
      time_high <= time_high + 24'd1;
    end
  end

  assign time_now = {time_high, time_low};

  // EVENT CAPTURE
  // Fields of words 2 and 3 are written one cycle after the slot_start cycle, so their events
  // are taken one cycle late from a delayed copy of the counter. An event in the slot_start
  // cycle then reaches them only after the record is written.
  logic [47:0] time_prev;
  logic        trk_epoch_late;
  logic        tx_epoch_late;
  logic        pulse_event_late;
  logic [47:0] trk_time;
  logic [47:0] tx_time;
  logic [47:0] pulse_time;
  logic        trk_valid;
  logic        tx_valid;
  logic        pulse_valid;
  logic        write_second;      // cycle s + 1
  logic [6:0]  slot_index_next;
  logic [6:0]  slot_index_done;
  logic [15:0] sequence_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_prev <= '0;
      trk_epoch_late <= 1'b0;
      tx_epoch_late <= 1'b0;
      pulse_event_late <= 1'b0;
      write_second <= 1'b0;
    end else begin
      time_prev <= time_now;
      trk_epoch_late <= trk_epoch;
      tx_epoch_late <= tx_epoch;
      pulse_event_late <= pulse_event;
      write_second <= slot_start;
    end
  end

  logic trk_time_gclk;
  logic tx_time_gclk;
  logic pulse_time_gclk;

  // The tracking epoch comes from the channel's NCO compare, which makes this the latest gate
  // enable of the unit.
  clk_gate u_trk_time_gate (
    .clk     (clk),
    .enable  (trk_epoch),
    .test_en (test_mode),
    .gclk    (trk_time_gclk)
  );

  always_ff @(posedge trk_time_gclk or negedge rst_n) begin
    if (!rst_n) begin
      trk_time <= '0;
    end else if (trk_epoch) begin
      trk_time <= time_now;
    end
  end

  clk_gate u_tx_time_gate (
    .clk     (clk),
    .enable  (tx_epoch_late),
    .test_en (test_mode),
    .gclk    (tx_time_gclk)
  );

  always_ff @(posedge tx_time_gclk or negedge rst_n) begin
    if (!rst_n) begin
      tx_time <= '0;
    end else if (tx_epoch_late) begin
      tx_time <= time_prev;
    end
  end

  clk_gate u_pulse_time_gate (
    .clk     (clk),
    .enable  (pulse_event_late),
    .test_en (test_mode),
    .gclk    (pulse_time_gclk)
  );

  always_ff @(posedge pulse_time_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_time <= '0;
    end else if (pulse_event_late) begin
      pulse_time <= time_prev;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_valid <= 1'b0;
      tx_valid <= 1'b0;
      pulse_valid <= 1'b0;
    end else begin
      trk_valid <= trk_epoch_late || (trk_valid && !write_second);
      tx_valid <= tx_epoch_late || (tx_valid && !write_second);
      pulse_valid <= pulse_event_late || (pulse_valid && !write_second);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_index_next <= '0;
    end else if (slot_start) begin
      slot_index_next <= slot_index;
    end
  end

  logic sequence_gclk;

  clk_gate u_sequence_gate (
    .clk     (clk),
    .enable  (write_second),
    .test_en (test_mode),
    .gclk    (sequence_gclk)
  );

  always_ff @(posedge sequence_gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot_index_done <= '0;
      sequence_count <= '0;
    end else if (write_second) begin
      slot_index_done <= slot_index_next;
      sequence_count <= sequence_count + 16'd1;
    end
  end

  // RECORD WORDS
  logic [63:0] record_word_0;
  logic [63:0] record_word_1;
  logic [63:0] record_word_2;
  logic [63:0] record_word_3;

  assign record_word_0 = {trk_cn0, trk_time};
  assign record_word_1 = {trk_carrier_phase, 5'd0, trk_lock, trk_code_phase};
  assign record_word_2 = {sequence_count, tx_time};
  assign record_word_3 = {5'd0, pulse_valid, tx_valid, trk_valid, 1'b0, slot_index_done, pulse_time};

  // SRAM PORT
  range_state_t range_state;
  logic         request_write;
  logic         request_start;
  logic [7:0]   request_record;
  logic         port_free;
  logic         range_issue;
  logic         range_issue_high;
  logic         range_issue_now;
  logic [7:0]   range_record;
  logic         host_read_pending;
  logic         host_issue;
  logic         host_return_0;
  logic         host_return_1;
  logic         host_return_2;
  logic         bus_req;          // reg_req a cycle late, with its decodes
  logic [9:0]   bus_addr;
  logic         sram_men;
  logic         sram_wen;
  logic [8:0]   sram_addr;
  logic [63:0]  sram_wdata_0;
  logic [63:0]  sram_wdata_1;
  logic [63:0]  sram_rdata_0;
  logic [63:0]  sram_rdata_1;

  assign port_free = !slot_start && !write_second;
  // The first read of a request goes out in the request cycle when the port is free.
  assign range_issue_now = port_free && range_state == RANGE_IDLE && request_start;
  assign range_issue = range_issue_now || (port_free && (range_state == RANGE_READ_0 || range_state == RANGE_READ_1));
  assign range_issue_high = range_state == RANGE_READ_1;
  assign range_record = range_issue_now ? reg_wdata[7:0] : request_record;
  assign host_issue = port_free && host_read_pending && !(range_state == RANGE_READ_0 || range_state == RANGE_READ_1);

  // Write data matters only in the two write cycles, so it is selected by write_second alone
  // and slot_start, which comes from across the die, steers only the address and enables.
  assign sram_wdata_0 = write_second ? record_word_2 : record_word_0;
  assign sram_wdata_1 = write_second ? record_word_3 : record_word_1;

  always_comb begin
    sram_men = 1'b0;
    sram_wen = 1'b0;
    sram_addr = '0;
    if (slot_start) begin
      sram_men = 1'b1;
      sram_wen = 1'b1;
      sram_addr = {sequence_count[7:0], 1'b0};
    end else if (write_second) begin
      sram_men = 1'b1;
      sram_wen = 1'b1;
      sram_addr = {sequence_count[7:0], 1'b1};
    end else if (range_issue) begin
      sram_men = 1'b1;
      sram_addr = {range_record, range_issue_high};
    end else if (host_issue) begin
      sram_men = 1'b1;
      sram_addr = bus_addr[9:1];
    end
  end

  sram_512x64 rec_sram0 (
    .clk       (clk),
    .rst_n     (mem_rst_n),
    .test_mode (test_mode),
    .men       (sram_men),
    .wen       (sram_wen),
    .addr      (sram_addr),
    .wdata     (sram_wdata_0),
    .rdata     (sram_rdata_0),
    .bist_ctl  (bist_ctl),
    .bist_fail (bist_fail[0])
  );

  sram_512x64 rec_sram1 (
    .clk       (clk),
    .rst_n     (mem_rst_n),
    .test_mode (test_mode),
    .men       (sram_men),
    .wen       (sram_wen),
    .addr      (sram_addr),
    .wdata     (sram_wdata_1),
    .rdata     (sram_rdata_1),
    .bist_ctl  (bist_ctl),
    .bist_fail (bist_fail[1])
  );

  // RANGE DATA PATH
  logic [47:0] peer_trk_time;
  logic [15:0] peer_fraction;
  logic [47:0] peer_tx_time;
  logic [15:0] own_fraction;
  logic        own_valid;
  logic        range_done;
  logic [63:0] sum_a;             // becomes the range
  logic [63:0] sum_b;             // becomes the offset
  logic        slice_high;
  logic        carry_a;
  logic        carry_b;
  logic [31:0] slice_a;
  logic [31:0] slice_b;
  logic [31:0] peer_trk_slice;
  logic [31:0] peer_tx_slice;
  logic [31:0] peer_fraction_slice;
  logic [31:0] own_fraction_slice;
  logic [31:0] operand_a_x;
  logic [31:0] operand_a_y;
  logic [31:0] operand_b_x;
  logic [31:0] operand_b_y;
  logic        add_a;
  logic [32:0] result_a;
  logic [32:0] result_b;
  logic        alu_active;

  assign slice_high = range_state == RANGE_OP1_HIGH || range_state == RANGE_OP2_HIGH || range_state == RANGE_OP3_HIGH;
  assign alu_active = range_state >= RANGE_OP1_LOW;

  assign slice_a = slice_high ? sum_a[63:32] : sum_a[31:0];
  assign slice_b = slice_high ? sum_b[63:32] : sum_b[31:0];
  assign peer_trk_slice = slice_high ? peer_trk_time[47:16] : {peer_trk_time[15:0], 16'd0};
  assign peer_tx_slice = slice_high ? peer_tx_time[47:16] : {peer_tx_time[15:0], 16'd0};
  assign peer_fraction_slice = slice_high ? 32'd0 : {14'd0, peer_fraction, 2'b00};
  assign own_fraction_slice = slice_high ? 32'd0 : {14'd0, own_fraction, 2'b00};

  // OPERAND SELECT
  always_comb begin
    operand_a_x = slice_a;
    operand_a_y = slice_b;
    operand_b_x = slice_b;
    operand_b_y = slice_b;
    add_a = 1'b0;
    case (range_state)
      RANGE_OP1_LOW, RANGE_OP1_HIGH: begin
        operand_a_x = peer_trk_slice;
        operand_a_y = slice_a;
        operand_b_x = slice_b;
        operand_b_y = own_fraction_slice;
      end
      RANGE_OP2_LOW, RANGE_OP2_HIGH: begin
        operand_a_x = slice_a;
        operand_a_y = peer_fraction_slice;
        operand_b_x = slice_b;
        operand_b_y = peer_tx_slice;
      end
      default: begin
        operand_a_x = slice_a;
        operand_a_y = slice_b;
        operand_b_x = slice_a;
        operand_b_y = slice_b;
        add_a = 1'b1;
      end
    endcase
  end

  // Both adders run on 32-bit slices, low half first, with the carry held in a flop.
  assign result_a = {1'b0, operand_a_x} + {1'b0, add_a ? operand_a_y : ~operand_a_y} + {32'd0, slice_high ? carry_a : !add_a};
  assign result_b = {1'b0, operand_b_x} + {1'b0, ~operand_b_y} + {32'd0, slice_high ? carry_b : 1'b1};

  // The range registers load only from RANGE_LOAD_0 to RANGE_OP3_HIGH, the last eight states.
  logic range_gclk;

  clk_gate u_range_gate (
    .clk     (clk),
    .enable  (range_state >= RANGE_LOAD_0),
    .test_en (test_mode),
    .gclk    (range_gclk)
  );

  always_ff @(posedge range_gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum_a <= '0;
      sum_b <= '0;
      carry_a <= 1'b0;
      carry_b <= 1'b0;
      own_fraction <= '0;
      own_valid <= 1'b0;
    end else begin
      case (range_state)
        RANGE_LOAD_0: begin
          sum_b <= {sram_rdata_0[47:0], 16'd0};
          own_fraction <= sram_rdata_1[15:0];
        end
        RANGE_LOAD_1: begin
          sum_a <= {sram_rdata_0[47:0], 16'd0};
          own_valid <= sram_rdata_1[56] && sram_rdata_1[57];
        end
        default: begin
          if (alu_active) begin
            carry_a <= result_a[32];
            carry_b <= result_b[32];
            if (slice_high) begin
              sum_a[63:32] <= result_a[31:0];
              sum_b[63:32] <= result_b[31:0];
            end else begin
              sum_a[31:0] <= result_a[31:0];
              sum_b[31:0] <= result_b[31:0];
            end
          end
        end
      endcase
    end
  end

  // RANGE SEQUENCE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_state <= RANGE_IDLE;
      range_done <= 1'b0;
    end else begin
      case (range_state)
        RANGE_IDLE: begin
          if (request_start && port_free) begin
            range_state <= RANGE_READ_1;
            range_done <= 1'b0;
          end else if (request_start) begin
            range_state <= RANGE_READ_0;
            range_done <= 1'b0;
          end
        end
        RANGE_READ_0: begin
          if (port_free) begin
            range_state <= RANGE_READ_1;
          end
        end
        RANGE_READ_1: begin
          // A record write between the two reads could mix old and new halves, so start again.
          if (port_free) begin
            range_state <= RANGE_WAIT;
          end else begin
            range_state <= RANGE_READ_0;
          end
        end
        RANGE_OP3_HIGH: begin
          range_state <= RANGE_IDLE;
          range_done <= 1'b1;
        end
        default: begin
          range_state <= range_state_t'(range_state + 4'd1);
        end
      endcase
    end
  end

  // REGISTER ACCESS
  logic        range_busy;
  logic        record_hit;
  logic        register_hit;
  logic        waits_for_range;
  logic        write_pending;
  logic        write_now;
  logic        read_now;
  logic [63:0] read_value;

  // The address is decoded into flops in the request cycle and acted on in the next, because
  // reg_addr crosses the die and its decode fans out to the SRAM port and the peer registers.
  // The bus holds its fields until the ack, so the decodes stay valid while a write waits.
  logic [9:0]  hit;                // one-hot, TIME_NOW to OFFSET, then PEER_0 to PEER_3

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_req <= 1'b0;
      bus_addr <= '0;
      hit <= '0;
      record_hit <= 1'b0;
    end else begin
      bus_req <= reg_req;
      if (reg_req) begin
        bus_addr <= reg_addr[9:0];
        record_hit <= reg_addr[15:10] == 6'b000001;
        for (int r = 0; r < 6; r++) begin
          hit[r] <= reg_addr == ADDR_TIME_NOW + 16'(r);
        end
        for (int r = 0; r < 4; r++) begin
          hit[6 + r] <= reg_addr == ADDR_PEER_0 + 16'(r);
        end
      end
    end
  end

  assign range_busy = range_state != RANGE_IDLE;
  assign register_hit = hit != 10'd0;
  assign waits_for_range = reg_we && (hit[3] || hit[9:6] != 4'd0);

  // Writes that must wait for a running request are held, since the bus keeps its fields.
  assign write_now = register_hit && reg_we && ((bus_req && !(waits_for_range && range_busy)) || (write_pending && !range_busy));
  assign read_now = bus_req && register_hit && !reg_we;
  assign request_write = write_now && hit[3];
  assign request_start = request_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      host_read_pending <= 1'b0;
      host_return_0 <= 1'b0;
      host_return_1 <= 1'b0;
      host_return_2 <= 1'b0;
    end else begin
      write_pending <= write_pending ? range_busy : (bus_req && register_hit && waits_for_range && range_busy);
      if (bus_req && record_hit && !reg_we) begin
        host_read_pending <= 1'b1;
      end else if (host_issue) begin
        host_read_pending <= 1'b0;
      end
      host_return_0 <= host_issue;
      host_return_1 <= host_return_0;
      host_return_2 <= host_return_1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_arm <= 1'b0;
      aligned <= 1'b0;
      request_record <= '0;
    end else begin
      if (write_now && hit[1]) begin
        align_arm <= reg_wdata[63];
      end else if (align_load) begin
        align_arm <= 1'b0;
      end
      if (align_load) begin
        aligned <= 1'b1;
      end
      if (request_write) begin
        request_record <= reg_wdata[7:0];
      end
    end
  end

  // REGISTER WRITES
  logic align_write;
  logic peer_trk_write;
  logic peer_fraction_write;
  logic peer_tx_write;
  logic align_gclk;
  logic peer_trk_gclk;
  logic peer_fraction_gclk;
  logic peer_tx_gclk;

  assign align_write = write_now & hit[1];
  assign peer_trk_write = write_now & hit[6];
  assign peer_fraction_write = write_now & hit[7];
  assign peer_tx_write = write_now & hit[8];

  clk_gate u_align_gate (
    .clk     (clk),
    .enable  (align_write),
    .test_en (test_mode),
    .gclk    (align_gclk)
  );

  clk_gate u_peer_trk_gate (
    .clk     (clk),
    .enable  (peer_trk_write),
    .test_en (test_mode),
    .gclk    (peer_trk_gclk)
  );

  clk_gate u_peer_fraction_gate (
    .clk     (clk),
    .enable  (peer_fraction_write),
    .test_en (test_mode),
    .gclk    (peer_fraction_gclk)
  );

  clk_gate u_peer_tx_gate (
    .clk     (clk),
    .enable  (peer_tx_write),
    .test_en (test_mode),
    .gclk    (peer_tx_gclk)
  );

  always_ff @(posedge align_gclk or negedge rst_n) begin
    if (!rst_n) begin
      align_value <= '0;
    end else if (align_write) begin
      align_value <= reg_wdata[47:0];
    end
  end

  always_ff @(posedge peer_trk_gclk or negedge rst_n) begin
    if (!rst_n) begin
      peer_trk_time <= '0;
    end else if (peer_trk_write) begin
      peer_trk_time <= reg_wdata[47:0];
    end
  end

  always_ff @(posedge peer_fraction_gclk or negedge rst_n) begin
    if (!rst_n) begin
      peer_fraction <= '0;
    end else if (peer_fraction_write) begin
      peer_fraction <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge peer_tx_gclk or negedge rst_n) begin
    if (!rst_n) begin
      peer_tx_time <= '0;
    end else if (peer_tx_write) begin
      peer_tx_time <= reg_wdata[47:0];
    end
  end

  assign read_value = ({64{hit[0]}} & {16'd0, time_now})
                      | ({64{hit[1]}} & {align_arm, 15'd0, align_value})
                      | ({64{hit[2]}} & {44'd0, own_valid, range_done, range_busy, aligned, sequence_count})
                      | ({64{hit[3]}} & {56'd0, request_record})
                      | ({64{hit[4]}} & sum_a)
                      | ({64{hit[5]}} & sum_b)
                      | ({64{hit[6]}} & {16'd0, peer_trk_time})
                      | ({64{hit[7]}} & {48'd0, peer_fraction})
                      | ({64{hit[8]}} & {16'd0, peer_tx_time});

  // ANSWER
  // The bus holds the address until the answer, so register data is taken in the ack cycle, and
  // record data comes straight from the wrappers' read registers.
  logic register_ack;
  logic register_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_ack <= 1'b0;
      register_read <= 1'b0;
    end else begin
      register_ack <= read_now || write_now || (bus_req && record_hit && reg_we);
      register_read <= read_now;
    end
  end

  assign reg_ack = register_ack || host_return_2;

  always_comb begin
    if (host_return_2) begin
      reg_rdata = bus_addr[0] ? sram_rdata_1 : sram_rdata_0;
    end else if (register_read) begin
      reg_rdata = read_value;
    end else begin
      reg_rdata = '0;
    end
  end

endmodule
