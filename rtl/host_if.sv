// Host links: forwarded host clock, packet parser, register bus master and link counters.
module host_if (
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        hold,               // memory BIST hold of the functional logic
  input  logic        test_mode,
  input  logic        board_rst_n,        // reset pin, for the assertions only

  // HOST LINKS
  output logic        host_clk,
  input  logic [7:0]  rx_data,
  input  logic        rx_valid,
  output logic        rx_ready,
  output logic [7:0]  tx_data,
  output logic        tx_valid,
  input  logic        tx_ready,

  // REGISTER BUS
  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [63:0] reg_wdata,
  input  logic        reg_ack,
  input  logic        reg_refused,
  input  logic [63:0] reg_rdata,

  // RELAY QUEUES
  output logic        rly_hdr_valid,
  output logic [1:0]  rly_hdr_queue,
  output logic [7:0]  rly_hdr_len,
  input  logic        rly_hdr_fit,
  output logic        rly_wr_valid,
  output logic [7:0]  rly_wr_data,
  output logic        rly_wr_commit,
  output logic        rly_wr_abort
);

  localparam logic [7:0] SYNC = 8'hA5;
  localparam logic [7:0] TYPE_WRITE = 8'h01;
  localparam logic [7:0] TYPE_READ = 8'h02;
  localparam logic [63:0] CHIP_ID = 64'h4449_5645_5354_0100;
  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_RELAY = 2'd2;
  localparam logic [4:0] RELAY_ANSWER_BYTES = 5'd6;

  typedef enum logic [3:0] {
    HUNT,
    TYPE,
    LENGTH,
    PAYLOAD,
    CRC_HIGH,
    CRC_LOW,
    CHECK,
    EXECUTE,
    WAIT_ACK
  } parse_state_t;

  // HOST CLOCK
  logic [1:0] host_phase;
  logic       host_en;                // cycle before a rising edge of host_clk

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      host_phase <= 2'd0;
      host_en <= 1'b0;
    end else begin
      host_phase <= host_phase + 2'd1;
      host_en <= host_phase == 2'd0;
    end
  end

  assign host_clk = host_phase[1];

  // LINK RESET
  // A memory BIST hold reaches the unit only at a rising edge of host_clk, the edge after which
  // host_rx_ready and host_tx_valid fall, so the parser is never in reset while the receive pin
  // still offers a transfer.
  logic link_hold;
  logic rst_n;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      link_hold <= 1'b0;
    end else if (host_en) begin
      link_hold <= hold;
    end
  end

  // In test mode the hold flop is part of a scan chain, so it must not reset the unit while
  // the chain shifts.
  assign rst_n = clk_rst_n & (~link_hold | test_mode);

  // PARSER STATE
  parse_state_t state;
  logic [7:0]  type_q;
  logic [7:0]  length_q;
  logic [7:0]  count_q;
  logic [15:0] crc_q;
  logic [15:0] crc_next;
  logic [15:0] addr_q;
  logic [63:0] data_q;
  logic        drain_q;
  logic [9:0]  gap_q;
  logic [5:0]  wait_q;
  logic        is_write_q;             // packet class, loaded with type_q
  logic        is_read_q;
  logic        is_relay_q;
  logic        is_register;
  logic        type_ok;
  logic        length_ok;
  logic        in_packet;
  logic        in_body;
  logic        relay_open;
  logic        own_address;            // registered decode of addr_q
  logic [6:0]  own_select;             // one-hot, registers 0x0 to 0x6
  logic        gap_timeout;

  // ANSWER REQUEST
  logic        ans_valid;
  logic [1:0]  ans_kind;
  logic [1:0]  ans_status;
  logic        ans_accept;
  logic [4:0]  fifo_free;

  // RECEIVE LINK
  logic        rx_take;
  logic        rx_take_q;              // byte taken and not yet parsed
  logic        rx_tick_q;              // cycle after a host_clk edge
  logic [7:0]  rx_byte_q;
  logic        rx_hold;
  logic        rx_ready_q;
  logic        rx_ready_next;
  logic        settling;               // packet complete, outcome open

  // The only flops that rx_valid and rx_data reach load at the end of an enable cycle, which
  // makes both inputs four-cycle paths.
  assign rx_take = rx_valid & rx_ready_q;

  assign rx_hold = (state == CRC_LOW) & (is_register | (fifo_free < RELAY_ANSWER_BYTES));

  assign settling = (state == CHECK) | (state == EXECUTE) | (state == WAIT_ACK);

  assign rx_ready_next = ~settling
                         & ~(ans_valid & ~ans_accept)
                         & ~(rx_take & rx_hold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_tick_q <= 1'b0;
    end else begin
      rx_tick_q <= host_en;
    end
  end

  // The byte taken at the edge on which a hold starts is kept through the hold and parsed
  // after it, because host_rx_ready was still high at that edge.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      rx_take_q <= 1'b0;
      rx_byte_q <= 8'h00;
    end else if (!link_hold || !rx_take_q) begin
      rx_take_q <= host_en & rx_take;
      if (host_en && rx_take) begin
        rx_byte_q <= rx_data;
      end
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      rx_ready_q <= 1'b0;
    end else if (host_en) begin
      rx_ready_q <= ~hold & rx_ready_next;
    end
  end

  // PIN REGISTER
  // host_rx_ready is launched on the falling edge of clk, half a cycle after the edge on which
  // host_clk rises, so that at the pads it changes midway between host_clk edges. Only the
  // boundary-scan mux and the layout's hold delay cells may sit between this flop and its pad.
  always_ff @(negedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= rx_ready_q;
    end
  end

  // PACKET CLASS
  assign is_register = is_write_q | is_read_q;

  assign type_ok = (rx_byte_q == TYPE_WRITE)
                   | (rx_byte_q == TYPE_READ)
                   | (rx_byte_q[7:2] == 6'b000100);

  always_comb begin
    if (is_write_q) begin
      length_ok = rx_byte_q == 8'd10;
    end else if (is_read_q) begin
      length_ok = rx_byte_q == 8'd2;
    end else begin
      length_ok = rx_byte_q != 8'd0;
    end
  end

  assign in_body = (state == PAYLOAD) | (state == CRC_HIGH) | (state == CRC_LOW);
  assign in_packet = (state == TYPE) | (state == LENGTH) | in_body;
  assign relay_open = is_relay_q & ~drain_q & in_body;
  assign gap_timeout = in_packet & rx_tick_q & ~rx_take_q & (gap_q == 10'd1023);

  host_crc u_rx_crc (
    .crc_in  (crc_q),
    .data    (rx_byte_q),
    .crc_out (crc_next)
  );

  // EVENTS
  logic crc_fail;
  logic format_error;
  logic drained;
  logic refused_write;                // counted a cycle after its ack

  assign crc_fail = (state == CHECK) & (crc_q != 16'h0000);
  assign format_error = rx_take_q
                        & (((state == TYPE) & ~type_ok) | ((state == LENGTH) & ~length_ok));
  assign drained = (state == CHECK) & (crc_q == 16'h0000) & is_relay_q & drain_q;

  // The ack comes from every unit across the die, so a refusal is counted a cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_write <= 1'b0;
    end else begin
      refused_write <= (state == WAIT_ACK) & reg_ack & reg_refused & is_write_q;
    end
  end

  // OWN REGISTERS
  logic [63:0] scratch_q;
  logic [15:0] crc_count;
  logic [15:0] format_count;
  logic [15:0] gap_count;
  logic [15:0] drain_count;
  logic [15:0] refused_count;
  logic [63:0] own_rdata;
  logic        own_write;

  // The address is complete at least three cycles before EXECUTE, so its decode is registered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_address <= 1'b0;
      own_select <= 7'd0;
    end else begin
      own_address <= addr_q[15:4] == 12'h000;
      for (int r = 0; r < 7; r++) begin
        own_select[r] <= addr_q[3:0] == 4'(r);
      end
    end
  end

  assign own_write = (state == EXECUTE) & own_address & is_write_q;

  assign own_rdata = ({64{own_select[0]}} & CHIP_ID)
                     | ({64{own_select[1]}} & scratch_q)
                     | {48'h0, {16{own_select[2]}} & crc_count}
                     | {48'h0, {16{own_select[3]}} & format_count}
                     | {48'h0, {16{own_select[4]}} & gap_count}
                     | {48'h0, {16{own_select[5]}} & drain_count}
                     | {48'h0, {16{own_select[6]}} & refused_count};

  logic scratch_gclk;

  clk_gate u_scratch_gate (
    .clk     (clk),
    .enable  (own_write && own_select[1]),
    .test_en (test_mode),
    .gclk    (scratch_gclk)
  );

  always_ff @(posedge scratch_gclk or negedge rst_n) begin
    if (!rst_n) begin
      scratch_q <= 64'h0;
    end else if (own_write && own_select[1]) begin
      scratch_q <= data_q;
    end
  end

  host_counter u_crc_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear     (own_write && own_select[2]),
    .increment (crc_fail),
    .count     (crc_count)
  );

  host_counter u_format_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear     (own_write && own_select[3]),
    .increment (format_error),
    .count     (format_count)
  );

  host_counter u_gap_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear     (own_write && own_select[4]),
    .increment (gap_timeout),
    .count     (gap_count)
  );

  host_counter u_drain_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear     (own_write && own_select[5]),
    .increment (drained),
    .count     (drain_count)
  );

  host_counter u_refused_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear     (own_write && own_select[6]),
    .increment (refused_write),
    .count     (refused_count)
  );

  // PARSER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HUNT;
      type_q <= 8'h00;
      is_write_q <= 1'b0;
      is_read_q <= 1'b0;
      is_relay_q <= 1'b0;
      length_q <= 8'h00;
      count_q <= 8'h00;
      data_q <= 64'h0;
      drain_q <= 1'b0;
      gap_q <= 10'd0;
      wait_q <= 6'd0;
      reg_req <= 1'b0;
      rly_hdr_valid <= 1'b0;
      rly_wr_valid <= 1'b0;
      rly_wr_data <= 8'h00;
      rly_wr_commit <= 1'b0;
      rly_wr_abort <= 1'b0;
      ans_valid <= 1'b0;
      ans_kind <= KIND_WRITE;
      ans_status <= 2'd0;
    end else begin
      reg_req <= 1'b0;
      rly_hdr_valid <= 1'b0;
      rly_wr_valid <= 1'b0;
      rly_wr_commit <= 1'b0;
      rly_wr_abort <= 1'b0;

      if (ans_accept) begin
        ans_valid <= 1'b0;
      end

      if (rly_hdr_valid) begin
        drain_q <= ~rly_hdr_fit;
      end

      // gap timer
      if (rx_take_q) begin
        gap_q <= 10'd0;
      end else if (in_packet && rx_tick_q) begin
        gap_q <= gap_q + 10'd1;
      end

      if (gap_timeout) begin
        state <= HUNT;
        rly_wr_abort <= relay_open;
      end

      // byte taken
      if (rx_take_q) begin
        case (state)
          HUNT: begin
            if (rx_byte_q == SYNC) begin
              state <= TYPE;
            end
          end

          TYPE: begin
            if (type_ok) begin
              type_q <= rx_byte_q;
              is_write_q <= rx_byte_q == TYPE_WRITE;
              is_read_q <= rx_byte_q == TYPE_READ;
              is_relay_q <= rx_byte_q[7:2] == 6'b000100;
              state <= LENGTH;
            end else if (rx_byte_q != SYNC) begin
              state <= HUNT;
            end
          end

          LENGTH: begin
            if (length_ok) begin
              length_q <= rx_byte_q;
              count_q <= 8'd1;
              rly_hdr_valid <= is_relay_q;
              state <= PAYLOAD;
            end else if (rx_byte_q == SYNC) begin
              state <= TYPE;
            end else begin
              state <= HUNT;
            end
          end

          PAYLOAD: begin
            count_q <= count_q + 8'd1;
            if (is_register && count_q > 8'd2) begin
              data_q <= {data_q[55:0], rx_byte_q};
            end
            if (is_relay_q && !drain_q) begin
              rly_wr_valid <= 1'b1;
              rly_wr_data <= rx_byte_q;
            end
            if (count_q == length_q) begin
              state <= CRC_HIGH;
            end
          end

          CRC_HIGH: begin
            state <= CRC_LOW;
          end

          CRC_LOW: begin
            state <= CHECK;
          end

          default: begin
          end
        endcase
      end

      // packet complete
      case (state)
        CHECK: begin
          if (crc_q != 16'h0000) begin
            rly_wr_abort <= is_relay_q & ~drain_q;
            state <= HUNT;
          end else if (is_relay_q) begin
            rly_wr_commit <= ~drain_q;
            ans_valid <= 1'b1;
            ans_kind <= KIND_RELAY;
            ans_status <= {1'b0, drain_q};
            state <= HUNT;
          end else begin
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (own_address) begin
            if (is_read_q) begin
              data_q <= own_rdata;
            end
            ans_valid <= 1'b1;
            ans_kind <= is_read_q ? KIND_READ : KIND_WRITE;
            ans_status <= 2'd0;
            state <= HUNT;
          end else begin
            if (is_read_q) begin
              data_q <= 64'h0;
            end
            reg_req <= 1'b1;
            wait_q <= 6'd0;
            state <= WAIT_ACK;
          end
        end

        // An ack may come in any of the 32 cycles after the request cycle. Read data is zero
        // outside the ack cycle, so it is collected by an OR, which keeps the ack off the
        // 64 data enables. A read without an ack then answers zero.
        WAIT_ACK: begin
          wait_q <= wait_q + 6'd1;
          if (is_read_q) begin
            data_q <= data_q | reg_rdata;
          end
          if (reg_ack) begin
            ans_valid <= 1'b1;
            ans_kind <= is_read_q ? KIND_READ : KIND_WRITE;
            ans_status <= {1'b0, reg_refused};
            state <= HUNT;
          end else if (wait_q == 6'd32) begin
            ans_valid <= 1'b1;
            ans_kind <= is_read_q ? KIND_READ : KIND_WRITE;
            ans_status <= 2'd2;
            state <= HUNT;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // RECEIVE CRC
  logic crc_gclk;

  clk_gate u_crc_gate (
    .clk     (clk),
    .enable  (rx_take_q),
    .test_en (test_mode),
    .gclk    (crc_gclk)
  );

  always_ff @(posedge crc_gclk or negedge rst_n) begin
    if (!rst_n) begin
      crc_q <= 16'hFFFF;
    end else if (rx_take_q) begin
      case (state)
        HUNT: begin
          if (rx_byte_q == SYNC) begin
            crc_q <= 16'hFFFF;
          end
        end

        TYPE: begin
          if (type_ok) begin
            crc_q <= crc_next;
          end else if (rx_byte_q == SYNC) begin
            crc_q <= 16'hFFFF;
          end
        end

        LENGTH: begin
          if (length_ok) begin
            crc_q <= crc_next;
          end else if (rx_byte_q == SYNC) begin
            crc_q <= 16'hFFFF;
          end
        end

        PAYLOAD, CRC_HIGH, CRC_LOW: begin
          crc_q <= crc_next;
        end

        default: begin
        end
      endcase
    end
  end

  // PACKET ADDRESS
  logic addr_load;
  logic addr_gclk;

  assign addr_load = rx_take_q & (state == PAYLOAD) & is_register & (count_q <= 8'd2);

  clk_gate u_addr_gate (
    .clk     (clk),
    .enable  (addr_load),
    .test_en (test_mode),
    .gclk    (addr_gclk)
  );

  always_ff @(posedge addr_gclk or negedge rst_n) begin
    if (!rst_n) begin
      addr_q <= 16'h0000;
    end else if (addr_load) begin
      addr_q <= {addr_q[7:0], rx_byte_q};
    end
  end

  // REGISTER BUS
  // reg_addr and reg_wdata are copies of addr_q and data_q loaded with the request, so the bus
  // load stays off the parser and off the answer's CRC. A read carries zero write data.
  logic request_load;
  logic request_gclk;

  assign request_load = (state == EXECUTE) & ~own_address;

  clk_gate u_request_gate (
    .clk     (clk),
    .enable  (request_load),
    .test_en (test_mode),
    .gclk    (request_gclk)
  );

  always_ff @(posedge request_gclk or negedge rst_n) begin
    if (!rst_n) begin
      reg_addr <= 16'h0000;
      reg_wdata <= 64'h0;
    end else if (request_load) begin
      reg_addr <= addr_q;
      reg_wdata <= data_q & {64{is_write_q}};
    end
  end

  assign reg_we = is_write_q;

  // RELAY HEADER
  assign rly_hdr_queue = type_q[1:0];
  assign rly_hdr_len = length_q;

  // ANSWERS
  host_tx u_tx (
    .clk         (clk),
    .rst_n       (rst_n),
    .clk_rst_n   (clk_rst_n),
    .test_mode   (test_mode),
    .board_rst_n (board_rst_n),
    .host_en     (host_en),
    .hold        (hold),
    .tx_data     (tx_data),
    .tx_valid    (tx_valid),
    .tx_ready    (tx_ready),
    .ans_valid   (ans_valid),
    .ans_kind    (ans_kind),
    .ans_status  (ans_status),
    .ans_queue   (type_q[1:0]),
    .ans_addr    (addr_q),
    .ans_data    (data_q),
    .ans_accept  (ans_accept),
    .fifo_free   (fifo_free)
  );

  // LINK TIMING
  // The board reset pin is part of every disable condition because the reset synchronizer
  // can start high in simulation and only clears at the first clk edge.
  rx_on_enable: assert property (@(posedge clk) disable iff (!board_rst_n || !clk_rst_n)
    $past(host_en)
    || (!$rose(rx_take_q) && $stable(rx_byte_q) && $stable(rx_ready_q) && $stable(rx_ready)));
  rx_take_once: assert property (@(posedge clk) disable iff (!board_rst_n || !rst_n)
    !$past(rx_take_q && rst_n) || !rx_take_q);
  rx_take_in_packet: assert property (@(posedge clk) disable iff (!board_rst_n || !rst_n)
    !rx_take_q || !settling);
  rx_take_no_answer: assert property (@(posedge clk) disable iff (!board_rst_n || !rst_n)
    !rx_take_q || !ans_valid);
  answer_held: assert property (@(posedge clk) disable iff (!board_rst_n || !rst_n)
    !$past(ans_valid && !ans_accept) || ($stable(ans_kind) && $stable(ans_status)));
  request_data: assert property (@(posedge clk) disable iff (!board_rst_n || !rst_n)
    !reg_req || (reg_wdata == data_q && reg_addr == addr_q));
  class_of_type: assert property (@(posedge clk) disable iff (!board_rst_n || !rst_n)
    is_write_q == (type_q == TYPE_WRITE) && is_read_q == (type_q == TYPE_READ)
    && is_relay_q == (type_q[7:2] == 6'b000100));
  ready_low_in_hold: assert property (@(posedge clk) disable iff (!board_rst_n || !clk_rst_n)
    !link_hold || !rx_ready_q);

endmodule
