// Converter sample port: input registers, crossing FIFO into clk, and the two-cycle pop schedule.
module smp_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [7:0]  adc_i,
  input  logic [7:0]  adc_q,

  input  logic [47:0] time_now,
  output logic        smp_valid,
  output logic [7:0]  smp_i,
  output logic [7:0]  smp_q,
  output logic [47:0] smp_tag,
  output logic        smp_lock_lost,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [63:0] reg_wdata,
  output logic        reg_ack,
  output logic [63:0] reg_rdata
);

  localparam logic [15:0] ADDR_STATUS  = 16'h0010;
  localparam logic [15:0] ADDR_CONTROL = 16'h0011;
  localparam logic [15:0] ADDR_MATCH   = 16'h0012;
  localparam logic [15:0] ADDR_CAPTURE = 16'h0013;

  localparam logic [3:0] FILL_NOMINAL = 4'd2;

  typedef enum logic [1:0] {
    ST_DRAIN,   // waiting for the write side to stop
    ST_WAIT,    // waiting for the write side to start
    ST_FILL,    // waiting for two samples
    ST_RUN
  } read_state_t;

  // SAMPLE DOMAIN CLOCK AND RESET
  logic sample_clk;
  logic sample_rst_n;

  clk_mux u_sample_clk_mux (
    .clk0    (adc_clk),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (sample_clk)
  );

  reset_sync u_sample_rst_sync (
    .clk       (sample_clk),
    .arst_n    (adc_rst_n),
    .test_mode (test_mode),
    .rst_n     (sample_rst_n)
  );

  // WRITE SIDE
  logic [7:0]  pin_i;
  logic [7:0]  pin_q;
  logic        read_run;        // clk side accepts samples
  logic        read_run_sync;
  logic        write_run;
  logic [3:0]  write_bin;
  logic [3:0]  write_gray;
  logic [3:0]  write_bin_next;
  logic [15:0] fifo_mem [8];

  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      pin_i <= '0;
      pin_q <= '0;
    end else begin
      pin_i <= adc_i;
      pin_q <= adc_q;
    end
  end

  sync_2ff #(
    .WIDTH (1),
    .INIT  (1'b0)
  ) u_read_run_sync (
    .clk   (sample_clk),
    .rst_n (sample_rst_n),
    .d     (read_run),
    .q     (read_run_sync)
  );

  assign write_bin_next = write_bin + 4'd1;

  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      write_run <= 1'b0;
      write_bin <= '0;
      write_gray <= '0;
    end else begin
      write_run <= read_run_sync;
      if (!read_run_sync) begin
        write_bin <= '0;
        write_gray <= '0;
      end else if (write_run) begin
        write_bin <= write_bin_next;
        write_gray <= write_bin_next ^ (write_bin_next >> 1);
      end
    end
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_fifo_entry
    always_ff @(posedge sample_clk or negedge sample_rst_n) begin
      if (!sample_rst_n) begin
        fifo_mem[entry] <= '0;
      end else if (read_run_sync && write_run && write_bin[2:0] == entry) begin
        fifo_mem[entry] <= {pin_i, pin_q};
      end
    end
  end

  // CROSSING INTO CLK
  logic [3:0] write_gray_sync;
  logic       write_run_clk;
  logic [3:0] write_bin_clk;

  sync_2ff #(
    .WIDTH (4),
    .INIT  (4'd0)
  ) u_write_gray_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  // Resets to 1 so that the read side waits to see the write side stop after its own reset.
  sync_2ff #(
    .WIDTH (1),
    .INIT  (1'b1)
  ) u_write_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_run),
    .q     (write_run_clk)
  );

  assign write_bin_clk[3] = write_gray_sync[3];
  assign write_bin_clk[2] = ^write_gray_sync[3:2];
  assign write_bin_clk[1] = ^write_gray_sync[3:1];
  assign write_bin_clk[0] = ^write_gray_sync[3:0];

  // SLIP DETECTION POINTER
  // A second copy of the pointer is taken on the falling edge of clk. In the cycle before a
  // pop it counts the writes made 1.5 cycles before the pop, and that count changes exactly
  // where the tag of the popped sample moves.
  logic [3:0] write_gray_fall;
  logic [3:0] write_bin_fall;

  sync_fall #(
    .WIDTH (4),
    .INIT  (4'd0)
  ) u_write_gray_fall_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_fall)
  );

  assign write_bin_fall[3] = write_gray_fall[3];
  assign write_bin_fall[2] = ^write_gray_fall[3:2];
  assign write_bin_fall[1] = ^write_gray_fall[3:1];
  assign write_bin_fall[0] = ^write_gray_fall[3:0];

  // READ SIDE
  read_state_t read_state;
  logic [3:0]  read_bin;
  logic [3:0]  fill;
  logic        pop_enable;      // one-in-two pop toggle
  logic [3:0]  fill_fall;       // fill by the falling-edge pointer
  logic        slip;
  logic        fill_readable;
  logic [3:0]  pop_fill;
  logic        lock_lost;
  logic        clear_lock_lost;
  logic        stream_stopped;
  logic [15:0] pop_data;

  assign fill = write_bin_clk - read_bin;
  assign fill_fall = write_bin_fall - read_bin;
  assign slip = read_state == ST_RUN && !pop_enable && fill_fall != FILL_NOMINAL;
  assign fill_readable = fill >= 4'd1 && fill <= 4'd5;
  assign stream_stopped = read_state == ST_RUN && !write_run_clk;
  assign pop_data = fifo_mem[read_bin[2:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= ST_DRAIN;
      read_run <= 1'b0;
      read_bin <= '0;
      pop_enable <= 1'b0;
    end else begin
      case (read_state)
        ST_DRAIN: begin
          if (!write_run_clk) begin
            read_state <= ST_WAIT;
            read_run <= 1'b1;
          end
        end
        ST_WAIT: begin
          if (write_run_clk) begin
            read_state <= ST_FILL;
          end
        end
        ST_FILL: begin
          if (!write_run_clk) begin
            read_state <= ST_WAIT;
          end else if (fill >= 4'd2) begin
            read_state <= ST_RUN;
            pop_enable <= 1'b1;
          end
        end
        ST_RUN: begin
          pop_enable <= !pop_enable;
          if (pop_enable) begin
            read_bin <= read_bin + 4'd1;
          end
          if (!write_run_clk) begin
            read_state <= ST_WAIT;
            read_bin <= '0;
            pop_enable <= 1'b0;
          end
        end
        default: begin
          read_state <= ST_DRAIN;
        end
      endcase
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_i <= '0;
      smp_q <= '0;
      pop_fill <= '0;
    end else begin
      smp_valid <= read_state == ST_RUN && write_run_clk && pop_enable && fill_readable;
      if (read_state == ST_RUN && pop_enable) begin
        smp_i <= pop_data[15:8];
        smp_q <= pop_data[7:0];
        pop_fill <= fill;
      end
    end
  end

  // The tag is the time counter itself in the strobe cycle, so consumers take it with the sample.
  assign smp_tag = time_now;

  // LOCK LOST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_lost <= 1'b0;
    end else if (stream_stopped) begin
      lock_lost <= 1'b1;
    end else if (slip) begin
      lock_lost <= 1'b1;
    end else if (clear_lock_lost) begin
      lock_lost <= 1'b0;
    end
  end

  assign smp_lock_lost = lock_lost;

  // MATCH AND CAPTURE
  logic [7:0]  match_i;
  logic [7:0]  match_q;
  logic        match_arm;
  logic [47:0] capture_tag;
  logic        capture_valid;
  logic        match_write;

  assign match_write = reg_req && reg_we && reg_addr == ADDR_MATCH;

  logic match_found;

  assign match_found = match_arm && smp_valid && smp_i == match_i && smp_q == match_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_i <= '0;
      match_q <= '0;
      match_arm <= 1'b0;
      capture_valid <= 1'b0;
    end else if (match_write) begin
      match_i <= reg_wdata[7:0];
      match_q <= reg_wdata[15:8];
      match_arm <= reg_wdata[16];
      if (reg_wdata[16]) begin
        capture_valid <= 1'b0;
      end
    end else if (match_found) begin
      match_arm <= 1'b0;
      capture_valid <= 1'b1;
    end
  end

  // The gate opens for every sample while armed, which keeps the sample compare off its enable.
  logic capture_gclk;

  clk_gate u_capture_gate (
    .clk     (clk),
    .enable  (match_arm && smp_valid),
    .test_en (test_mode),
    .gclk    (capture_gclk)
  );

  always_ff @(posedge capture_gclk or negedge rst_n) begin
    if (!rst_n) begin
      capture_tag <= '0;
    end else if (!match_write && match_found) begin
      capture_tag <= smp_tag;
    end
  end

  // REGISTER ACCESS
  logic        hit;
  logic        phase;
  logic [63:0] read_value;

  assign hit = reg_req && (reg_addr == ADDR_STATUS || reg_addr == ADDR_CONTROL || reg_addr == ADDR_MATCH || reg_addr == ADDR_CAPTURE);
  assign clear_lock_lost = reg_req && reg_we && reg_addr == ADDR_CONTROL && reg_wdata[0];

  // Tags share the parity of time_now in strobe cycles, and the pop toggle flips every cycle.
  assign phase = time_now[0] ^ !smp_valid;

  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDR_STATUS: begin
        read_value[0] = read_state == ST_RUN;
        read_value[1] = read_state == ST_RUN && phase;
        read_value[2] = lock_lost;
        read_value[7:4] = pop_fill;
      end
      ADDR_MATCH: begin
        read_value[7:0] = match_i;
        read_value[15:8] = match_q;
        read_value[16] = match_arm;
      end
      ADDR_CAPTURE: begin
        read_value[47:0] = capture_tag;
        read_value[63] = capture_valid;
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
