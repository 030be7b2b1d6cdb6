// Relay framer: own code at two symbols per chip, spread with frames at one bit per code period.
module rly_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_rst_n,
  input  logic        board_rst_n,        // reset pin, for the assertions only
  input  logic        test_mode,

  // MODULATOR
  output logic        mod_clk,
  output logic [7:0]  mod_sym,
  output logic        mod_valid,
  output logic        mod_tx_en,
  output logic        mod_tx_en_q,        // T0 to T1, without the enable tail
  output logic        tx_epoch,

  // SLOT CONTROL
  input  logic        tx_enable,
  input  logic [2:0]  tx_code_sel,
  input  logic [1:0]  tx_queue_sel,
  input  logic        tx_data_off,
  input  logic [6:0]  amplitude,

  // CODE WORDS
  output logic        code_req,
  output logic [6:0]  code_addr,
  input  logic        code_ack,
  input  logic [63:0] code_word,

  // QUEUE
  output logic [1:0]  queue,
  input  logic [11:0] queue_level,
  input  logic [10:0] queue_head,
  output logic        byte_req,
  output logic [10:0] byte_addr,
  input  logic        byte_ack,
  input  logic [7:0]  byte_data,
  output logic        frame_done,
  output logic [4:0]  frame_length
);

  localparam logic [15:0] FRAME_SYNC = 16'hEB90;
  localparam logic [15:0] CRC_POLY = 16'h1021;
  localparam logic [4:0]  MAX_PAYLOAD = 5'd16;
  localparam logic [9:0]  LAST_CHIP = 10'd1022;
  localparam logic [3:0]  START_TICKS = 4'd15;

  typedef enum logic [1:0] {
    IDLE,
    START,
    RUN
  } tx_state_t;

  typedef enum logic [1:0] {
    SYNC_FIELD,
    BODY_FIELD,
    CRC_FIELD
  } field_t;

  // MODULATOR CLOCK
  logic mod_en;                        // cycle before a rising edge of mod_clk

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      mod_clk <= 1'b0;
    end else begin
      mod_clk <= ~mod_clk;
    end
  end

  assign mod_en = ~mod_clk;

  // TRANSMISSION CONTROL
  tx_state_t state;
  logic       tx_enable_q;
  logic [5:0] settings_q;
  logic       settings_changed;
  logic       stop_q;
  logic [3:0] start_count;
  logic       data_off;
  logic [2:0] code_sel;
  logic       begin_tx;
  logic       end_tx;

  // New settings while tx_enable stays high restart the transmission with mod_tx_en held.
  assign settings_changed = settings_q != {code_sel, queue, data_off};
  assign end_tx = mod_en & (state != IDLE) & (stop_q | ~tx_enable_q);
  assign begin_tx = mod_en & tx_enable_q & ~end_tx & ((state == IDLE) | settings_changed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_enable_q <= 1'b0;
      settings_q <= 6'd0;
      stop_q <= 1'b0;
      state <= IDLE;
      start_count <= 4'd0;
      data_off <= 1'b0;
      code_sel <= 3'd0;
      queue <= 2'd0;
    end else begin
      tx_enable_q <= tx_enable;
      settings_q <= {tx_code_sel, tx_queue_sel, tx_data_off};

      // A low cycle between two ticks still ends the transmission.
      if (end_tx) begin
        stop_q <= 1'b0;
      end else if (state != IDLE && !tx_enable_q) begin
        stop_q <= 1'b1;
      end

      if (end_tx) begin
        state <= IDLE;
      end else if (begin_tx) begin
        state <= START;
        start_count <= 4'd0;
        code_sel <= settings_q[5:3];
        queue <= settings_q[2:1];
        data_off <= settings_q[0];
      end else if (mod_en && state == START) begin
        start_count <= start_count + 4'd1;
        if (start_count == START_TICKS) begin
          state <= RUN;
        end
      end
    end
  end

  // CHIP POSITION
  logic [9:0] chip;
  logic       half;
  logic       symbol_tick;             // a symbol leaves at the end of this cycle
  logic       period_end;
  logic       word_end;

  assign symbol_tick = mod_en & ~end_tx & ~begin_tx
                       & ((state == RUN) | ((state == START) & (start_count == START_TICKS)));
  assign period_end = symbol_tick & half & (chip == LAST_CHIP);
  assign word_end = symbol_tick & half & ((chip[5:0] == 6'd63) | (chip == LAST_CHIP));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip <= 10'd0;
      half <= 1'b0;
    end else if (begin_tx) begin
      chip <= 10'd0;
      half <= 1'b0;
    end else if (symbol_tick) begin
      half <= ~half;
      if (half) begin
        chip <= (chip == LAST_CHIP) ? 10'd0 : chip + 10'd1;
      end
    end
  end

  // CODE WORD FETCH
  logic        fetch_want;
  logic        fetch_current;
  logic [3:0]  fetch_word;
  logic        code_stale;
  logic        code_taken;
  logic        current_load;
  logic        next_load;
  logic        current_clk;
  logic        next_clk;
  logic [63:0] current_word;
  logic [63:0] next_word;
  logic [63:0] current_in;

  assign code_taken = code_req & code_ack & ~code_stale;
  assign current_load = (code_taken & fetch_current) | word_end;
  assign next_load = code_taken & ~fetch_current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_req <= 1'b0;
      code_addr <= 7'd0;
      code_stale <= 1'b0;
      fetch_want <= 1'b0;
      fetch_current <= 1'b0;
      fetch_word <= 4'd0;
    end else begin
      if (code_req && code_ack) begin
        code_req <= 1'b0;
        code_stale <= 1'b0;
      end else if (code_req && (end_tx || begin_tx)) begin
        code_stale <= 1'b1;
      end

      if (code_taken && fetch_current) begin
        fetch_current <= 1'b0;
      end

      if (end_tx) begin
        fetch_want <= 1'b0;
      end else if (begin_tx) begin
        fetch_want <= 1'b1;
        fetch_current <= 1'b1;
        fetch_word <= 4'd0;
      end else if (code_taken && fetch_current) begin
        fetch_want <= 1'b1;
        fetch_word <= 4'd1;
      end else if (word_end) begin
        fetch_want <= 1'b1;
        fetch_word <= chip[9:6] + 4'd2;
      end else if (fetch_want && !code_req) begin
        fetch_want <= 1'b0;
        code_req <= 1'b1;
        code_addr <= {code_sel, fetch_word};
      end
    end
  end

  // Both code registers load through clock gates, because they hold still for 64 chips.
  assign current_in = word_end ? next_word : code_word;

  clk_gate u_current_gate (
    .clk     (clk),
    .enable  (current_load),
    .test_en (test_mode),
    .gclk    (current_clk)
  );

  clk_gate u_next_gate (
    .clk     (clk),
    .enable  (next_load),
    .test_en (test_mode),
    .gclk    (next_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_word <= 64'h0;
    end else begin
      current_word <= current_in;
    end
  end

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_word <= 64'h0;
    end else begin
      next_word <= code_word;
    end
  end

  // FRAME BITS
  field_t      field;
  logic [15:0] frame_bits;             // bit 15 is on air
  logic [3:0]  bits_left;
  logic [15:0] frame_crc;
  logic [15:0] crc_stepped;
  logic [4:0]  payload_length;
  logic [4:0]  payload_index;
  logic [7:0]  spare_byte;
  logic        spare_valid;
  logic        byte_taken;
  logic        data_bit;
  logic [4:0]  level_cut;

  assign data_bit = frame_bits[15] & ~data_off;
  assign byte_taken = byte_req & byte_ack;
  assign level_cut = (queue_level >= 12'(MAX_PAYLOAD)) ? MAX_PAYLOAD : queue_level[4:0];

  always_comb begin
    if (frame_crc[15] ^ frame_bits[15]) begin
      crc_stepped = {frame_crc[14:0], 1'b0} ^ CRC_POLY;
    end else begin
      crc_stepped = {frame_crc[14:0], 1'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field <= SYNC_FIELD;
      bits_left <= 4'd0;
      payload_length <= 5'd0;
      payload_index <= 5'd0;
      spare_byte <= 8'h00;
      spare_valid <= 1'b0;
      byte_req <= 1'b0;
      byte_addr <= 11'd0;
      frame_done <= 1'b0;
      frame_length <= 5'd0;
    end else begin
      frame_done <= 1'b0;

      // A byte still on its way when a transmission ends or restarts lands in spare_byte,
      // which the next frame clears before its first read.
      if (byte_req && byte_ack) begin
        byte_req <= 1'b0;
      end

      if (byte_taken) begin
        spare_byte <= byte_data;
        spare_valid <= 1'b1;
      end

      if (begin_tx) begin
        field <= SYNC_FIELD;
        bits_left <= 4'd15;
        spare_valid <= 1'b0;
      end else if (period_end && !data_off) begin
        if (bits_left != 4'd0) begin
          bits_left <= bits_left - 4'd1;
        end else begin
          case (field)
            // The payload length is taken from the level here, after the previous frame
            // has released its bytes.
            SYNC_FIELD: begin
              field <= BODY_FIELD;
              bits_left <= 4'd7;
              payload_length <= level_cut;
              payload_index <= 5'd0;
              spare_valid <= 1'b0;
              byte_addr <= queue_head;
              if (level_cut != 5'd0) begin
                byte_req <= 1'b1;
              end
            end

            BODY_FIELD: begin
              if (payload_index != payload_length) begin
                bits_left <= 4'd7;
                payload_index <= payload_index + 5'd1;
                spare_valid <= 1'b0;
                byte_addr <= byte_addr + 11'd1;
                if (payload_index + 5'd1 != payload_length) begin
                  byte_req <= 1'b1;
                end
              end else begin
                field <= CRC_FIELD;
                bits_left <= 4'd15;
              end
            end

            default: begin
              field <= SYNC_FIELD;
              bits_left <= 4'd15;
              frame_done <= 1'b1;
              frame_length <= payload_length;
            end
          endcase
        end
      end
    end
  end

  // FRAME SHIFT REGISTER AND CRC
  logic frame_load;
  logic frame_gclk;

  assign frame_load = begin_tx | (period_end & ~data_off);

  clk_gate u_frame_gate (
    .clk     (clk),
    .enable  (frame_load),
    .test_en (test_mode),
    .gclk    (frame_gclk)
  );

  always_ff @(posedge frame_gclk or negedge rst_n) begin
    if (!rst_n) begin
      frame_bits <= 16'h0;
      frame_crc <= 16'hFFFF;
    end else if (begin_tx) begin
      frame_bits <= FRAME_SYNC;
    end else if (period_end && !data_off) begin
      if (field == BODY_FIELD) begin
        frame_crc <= crc_stepped;
      end

      if (bits_left != 4'd0) begin
        frame_bits <= {frame_bits[14:0], 1'b0};
      end else begin
        case (field)
          SYNC_FIELD: begin
            frame_bits <= {queue, 1'b0, level_cut, 8'h00};
            frame_crc <= 16'hFFFF;
          end

          BODY_FIELD: begin
            if (payload_index != payload_length) begin
              frame_bits <= {spare_byte, 8'h00};
            end else begin
              frame_bits <= crc_stepped;
            end
          end

          default: begin
            frame_bits <= FRAME_SYNC;
          end
        endcase
      end
    end
  end

  // SYMBOL OUTPUT
  logic [7:0] plus_symbol;
  logic [7:0] minus_symbol;
  logic       chip_value;

  assign plus_symbol = {1'b0, amplitude};
  assign minus_symbol = ~plus_symbol + 8'd1;
  assign chip_value = current_word[chip[5:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_epoch <= 1'b0;
    end else begin
      tx_epoch <= symbol_tick & (chip == 10'd0) & ~half;
    end
  end

  // The symbol registers are reset by the divider reset and cleared by rst_n only in an enable
  // cycle, so a memory BIST hold changes them just after a mod_clk rising edge.
  logic [7:0] mod_sym_q;
  logic       mod_valid_q;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      mod_sym_q <= 8'h00;
      mod_valid_q <= 1'b0;
      mod_tx_en_q <= 1'b0;
    end else if (mod_en && !rst_n) begin
      mod_sym_q <= 8'h00;
      mod_valid_q <= 1'b0;
      mod_tx_en_q <= 1'b0;
    end else if (end_tx) begin
      mod_sym_q <= 8'h00;
      mod_valid_q <= 1'b0;
      mod_tx_en_q <= 1'b0;
    end else if (begin_tx) begin
      mod_sym_q <= 8'h00;
      mod_valid_q <= 1'b0;
      mod_tx_en_q <= 1'b1;
    end else if (symbol_tick) begin
      mod_sym_q <= (chip_value ^ data_bit) ? minus_symbol : plus_symbol;
      mod_valid_q <= 1'b1;
    end
  end

  // PIN REGISTERS
  // The pins are launched on the falling edge of clk, half a cycle after the edge on which
  // mod_clk rises, so that at the pads they change midway between mod_clk edges instead of
  // racing the clock. Only the boundary-scan mux and the layout's hold delay cells may sit
  // between these flops and the pads.
  // mod_tx_en_q changes only at a rising edge of mod_clk, so its copies from the last two
  // falling edges hold mod_tx_en high for one mod_clk period after it falls.
  logic [1:0] mod_tx_tail;

  always_ff @(negedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      mod_sym <= 8'h00;
      mod_valid <= 1'b0;
      mod_tx_en <= 1'b0;
    end else begin
      mod_sym <= mod_sym_q;
      mod_valid <= mod_valid_q;
      mod_tx_en <= mod_tx_en_q | mod_tx_tail[0] | mod_tx_tail[1];
    end
  end

  always_ff @(negedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      mod_tx_tail <= 2'b00;
    end else begin
      mod_tx_tail <= {mod_tx_tail[0], mod_tx_en_q};
    end
  end

  // LINK TIMING AND FETCH DEADLINES
  // The board reset pin is part of every disable condition because the reset synchronizer
  // can start high in simulation and only clears at the first clk edge.
  mod_on_enable: assert property (@(posedge clk) disable iff (!board_rst_n || !clk_rst_n)
    $past(mod_en)
    || ($stable(mod_sym_q) && $stable(mod_valid_q) && $stable(mod_tx_en_q)
        && $stable(mod_sym) && $stable(mod_valid) && $stable(mod_tx_en)));
  first_word_in_time: assert property (@(posedge clk) disable iff (!board_rst_n || !rst_n)
    !(symbol_tick && state == START) || !fetch_current);
  next_word_in_time: assert property (@(posedge clk) disable iff (!board_rst_n || !rst_n)
    !word_end || (!code_req && !fetch_want));
  no_byte_open: assert property (@(posedge clk) disable iff (!board_rst_n || !rst_n)
    !(period_end && !data_off && bits_left == 4'd0 && field != CRC_FIELD) || !byte_req);
  byte_in_time: assert property (@(posedge clk) disable iff (!board_rst_n || !rst_n)
    !(period_end && !data_off && field == BODY_FIELD && bits_left == 4'd0
      && payload_index != payload_length) || spare_valid);

endmodule
