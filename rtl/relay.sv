// Relay data queues in four SRAMs, filled by host packets and emptied by the framer.
module relay (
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

  // SLOT CONTROL
  input  logic        tx_enable,
  input  logic [2:0]  tx_code_sel,
  input  logic [1:0]  tx_queue_sel,
  input  logic        tx_data_off,
  output logic        tx_epoch,

  // CODE WORDS
  output logic        code_req,
  output logic [6:0]  code_addr,
  input  logic        code_ack,
  input  logic [63:0] code_word,

  // HOST PACKETS
  input  logic        hdr_valid,
  input  logic [1:0]  hdr_queue,
  input  logic [7:0]  hdr_len,
  output logic        hdr_fit,
  input  logic        wr_valid,
  input  logic [7:0]  wr_data,
  input  logic        wr_commit,
  input  logic        wr_abort,

  // MEMORY BIST
  input  logic [15:0] bist_ctl,
  output logic [3:0]  bist_fail,

  // REGISTER BUS
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [63:0] reg_wdata,
  output logic        reg_ack,
  output logic [63:0] reg_rdata
);

  localparam logic [11:0] QUEUE_BYTES = 12'd2048;
  localparam logic [6:0]  RESET_AMPLITUDE = 7'd64;

  // QUEUE POINTERS
  logic [11:0] write_count [4];
  logic [11:0] read_count [4];
  logic [11:0] level [4];               // committed bytes
  logic [11:0] room [4];                // free bytes, registered with level
  logic [11:0] level_next [4];
  logic [11:0] room_selected;
  logic [11:0] head_next;

  // OPEN PACKET
  logic        open_q;
  logic [1:0]  open_queue;
  logic [11:0] write_ptr;
  logic [31:0] tail_word;
  logic [31:0] merged_word;
  logic        packet_accept;
  logic [2:0]  tail_pending;

  // FRAMER SIDE
  logic [1:0]  framer_queue;
  logic [11:0] framer_level;
  logic [11:0] framer_count;
  logic        byte_req;
  logic [10:0] byte_addr;
  logic        byte_ack;
  logic [7:0]  byte_data;
  logic        byte_busy;
  logic        byte_issue;
  logic [2:0]  byte_pending;
  logic [1:0]  byte_lane;
  logic [1:0]  byte_queue;
  logic        frame_done;
  logic [4:0]  frame_length;

  // SRAM PORTS
  logic [3:0]  sram_men;
  logic [3:0]  sram_wen;
  logic [8:0]  sram_addr [4];
  logic [31:0] sram_rdata [4];
  logic [3:0]  host_write;
  logic [3:0]  tail_read;
  logic [3:0]  framer_read;

  // HEADER CHECK
  // The free space of each queue is kept in a register, so the check is one 8-bit compare.
  assign room_selected = room[hdr_queue];
  assign hdr_fit = (room_selected[11:8] != 4'h0) | (hdr_len <= room_selected[7:0]);
  assign packet_accept = hdr_valid & hdr_fit;

  // PORT ARBITRATION
  // Host writes and the tail read take the port first. The framer needs a byte only every
  // eight code periods, so it simply retries. The tail is read for every header, fit or not,
  // to keep the fit check off the SRAM address path.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      host_write[q] = wr_valid & open_q & (open_queue == 2'(q));
      tail_read[q] = hdr_valid & (hdr_queue == 2'(q));
    end
  end

  assign byte_issue = byte_req & ~byte_busy & ~host_write[framer_queue] & ~tail_read[framer_queue];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      framer_read[q] = byte_issue & (framer_queue == 2'(q));
      sram_men[q] = host_write[q] | tail_read[q] | framer_read[q];
      sram_wen[q] = host_write[q];
      if (host_write[q]) begin
        sram_addr[q] = write_ptr[10:2];
      end else if (tail_read[q]) begin
        sram_addr[q] = write_count[q][10:2];
      end else begin
        sram_addr[q] = byte_addr[10:2];
      end
    end
  end

  // Each byte lane is compared against a constant instead of being written through a
  // variable part-select. Yosys writes that part-select out as a read at a negative
  // offset, which Verilator returns as zero for every lane above 0.
  always_comb begin
    merged_word = tail_word;
    for (int lane = 0; lane < 4; lane++) begin
      if (write_ptr[1:0] == 2'(lane)) begin
        merged_word[8 * lane +: 8] = wr_data;
      end
    end
  end

  // QUEUE MEMORIES
  sram_512x32 rq_sram0 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .test_mode (test_mode),
    .men       (sram_men[0]),
    .wen       (sram_wen[0]),
    .addr      (sram_addr[0]),
    .wdata     (merged_word),
    .rdata     (sram_rdata[0]),
    .bist_ctl  (bist_ctl),
    .bist_fail (bist_fail[0])
  );

  sram_512x32 rq_sram1 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .test_mode (test_mode),
    .men       (sram_men[1]),
    .wen       (sram_wen[1]),
    .addr      (sram_addr[1]),
    .wdata     (merged_word),
    .rdata     (sram_rdata[1]),
    .bist_ctl  (bist_ctl),
    .bist_fail (bist_fail[1])
  );

  sram_512x32 rq_sram2 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .test_mode (test_mode),
    .men       (sram_men[2]),
    .wen       (sram_wen[2]),
    .addr      (sram_addr[2]),
    .wdata     (merged_word),
    .rdata     (sram_rdata[2]),
    .bist_ctl  (bist_ctl),
    .bist_fail (bist_fail[2])
  );

  sram_512x32 rq_sram3 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .test_mode (test_mode),
    .men       (sram_men[3]),
    .wen       (sram_wen[3]),
    .addr      (sram_addr[3]),
    .wdata     (merged_word),
    .rdata     (sram_rdata[3]),
    .bist_ctl  (bist_ctl),
    .bist_fail (bist_fail[3])
  );

  // PACKET WRITE
  // A packet can start inside a word that holds committed bytes, so that word is read back
  // at the header and every byte write rewrites the whole word. Read data arrives three
  // cycles after the request, one cycle before the first payload byte can come.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      open_queue <= 2'd0;
      write_ptr <= 12'd0;
      tail_pending <= 3'd0;
    end else begin
      tail_pending <= {tail_pending[1:0], packet_accept};

      if (packet_accept) begin
        open_q <= 1'b1;
        open_queue <= hdr_queue;
        write_ptr <= write_count[hdr_queue];
      end else if (wr_commit || wr_abort) begin
        open_q <= 1'b0;
      end

      if (wr_valid && open_q) begin
        write_ptr <= write_ptr + 12'd1;
      end
    end
  end

  logic tail_gclk;

  clk_gate u_tail_gate (
    .clk     (clk),
    .enable  (tail_pending[2] || (wr_valid && open_q)),
    .test_en (test_mode),
    .gclk    (tail_gclk)
  );

  always_ff @(posedge tail_gclk or negedge rst_n) begin
    if (!rst_n) begin
      tail_word <= 32'h0;
    end else if (tail_pending[2]) begin
      tail_word <= sram_rdata[open_queue];
    end else if (wr_valid && open_q) begin
      tail_word <= merged_word;
    end
  end

  // QUEUE COUNTS
  // The framer's queue changes only at the start of a transmission, at least 16 code periods
  // before its level or read count is used, so both are taken from registered copies.
  assign head_next = framer_count + 12'(frame_length);

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      level_next[q] = write_count[q] - read_count[q];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++) begin
        level[q] <= 12'd0;
        room[q] <= QUEUE_BYTES;
      end
      framer_level <= 12'd0;
      framer_count <= 12'd0;
    end else begin
      framer_level <= level_next[framer_queue];
      framer_count <= read_count[framer_queue];
      for (int q = 0; q < 4; q++) begin
        level[q] <= level_next[q];
        room[q] <= QUEUE_BYTES - level_next[q];
      end
    end
  end

  logic write_count_gclk;
  logic read_count_gclk;

  clk_gate u_write_count_gate (
    .clk     (clk),
    .enable  (wr_commit && open_q),
    .test_en (test_mode),
    .gclk    (write_count_gclk)
  );

  always_ff @(posedge write_count_gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++) begin
        write_count[q] <= 12'd0;
      end
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (wr_commit && open_q && open_queue == 2'(q)) begin
          write_count[q] <= write_ptr;
        end
      end
    end
  end

  clk_gate u_read_count_gate (
    .clk     (clk),
    .enable  (frame_done),
    .test_en (test_mode),
    .gclk    (read_count_gclk)
  );

  always_ff @(posedge read_count_gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++) begin
        read_count[q] <= 12'd0;
      end
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (frame_done && framer_queue == 2'(q)) begin
          read_count[q] <= head_next;
        end
      end
    end
  end

  // FRAMER BYTE READ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_busy <= 1'b0;
      byte_pending <= 3'd0;
      byte_lane <= 2'd0;
      byte_queue <= 2'd0;
    end else begin
      byte_pending <= {byte_pending[1:0], byte_issue};
      if (byte_issue) begin
        byte_busy <= 1'b1;
        byte_lane <= byte_addr[1:0];
        byte_queue <= framer_queue;
      end else if (byte_pending[2]) begin
        byte_busy <= 1'b0;
      end
    end
  end

  assign byte_ack = byte_pending[2];
  assign byte_data = sram_rdata[byte_queue][8 * byte_lane +: 8];

  // FRAMER
  logic [6:0] amplitude;
  logic       tx_running;

  rly_framer u_framer (
    .clk          (clk),
    .rst_n        (rst_n),
    .clk_rst_n    (clk_rst_n),
    .board_rst_n  (board_rst_n),
    .test_mode    (test_mode),
    .mod_clk      (mod_clk),
    .mod_sym      (mod_sym),
    .mod_valid    (mod_valid),
    .mod_tx_en    (mod_tx_en),
    .mod_tx_en_q  (tx_running),
    .tx_epoch     (tx_epoch),
    .tx_enable    (tx_enable),
    .tx_code_sel  (tx_code_sel),
    .tx_queue_sel (tx_queue_sel),
    .tx_data_off  (tx_data_off),
    .amplitude    (amplitude),
    .code_req     (code_req),
    .code_addr    (code_addr),
    .code_ack     (code_ack),
    .code_word    (code_word),
    .queue        (framer_queue),
    .queue_level  (framer_level),
    .queue_head   (framer_count[10:0]),
    .byte_req     (byte_req),
    .byte_addr    (byte_addr),
    .byte_ack     (byte_ack),
    .byte_data    (byte_data),
    .frame_done   (frame_done),
    .frame_length (frame_length)
  );

  // REGISTERS
  logic [15:0] drop_count [4];
  logic [15:0] abort_count [4];
  logic [15:0] data_frames;
  logic [15:0] idle_frames;
  logic        reg_hit;
  logic        reg_write;
  logic [63:0] reg_value;
  logic [1:0]  reg_queue;
  logic [3:0]  drop_hit;               // one-hot by queue
  logic [3:0]  abort_hit;

  assign reg_hit = reg_req & (reg_addr[15:4] == 12'h007);
  assign reg_write = reg_hit & reg_we;
  assign reg_queue = reg_addr[1:0];

  always_comb begin
    reg_value = 64'h0;
    if (reg_addr[3:2] == 2'd0) begin
      reg_value[11:0] = level[reg_queue];
      reg_value[27:16] = room[reg_queue];
      reg_value[47:32] = drop_count[reg_queue];
      reg_value[63:48] = abort_count[reg_queue];
    end else if (reg_addr[3:0] == 4'h4) begin
      reg_value[6:0] = amplitude;
    end else if (reg_addr[3:0] == 4'h5) begin
      reg_value[15:0] = data_frames;
      reg_value[31:16] = idle_frames;
      reg_value[32] = tx_running;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 64'h0;
      amplitude <= RESET_AMPLITUDE;
    end else begin
      reg_ack <= reg_hit;
      reg_rdata <= reg_hit ? reg_value : 64'h0;
      if (reg_write && reg_addr[3:0] == 4'h4) begin
        amplitude <= reg_wdata[6:0];
      end
    end
  end

  // EVENT COUNTS
  // Events are registered by queue and counted a cycle later. Each queue has its own
  // incrementers, so the queue select stays off the 16-bit carry chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_hit <= 4'd0;
      abort_hit <= 4'd0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        drop_hit[q] <= hdr_valid & ~hdr_fit & (hdr_queue == 2'(q));
        abort_hit[q] <= wr_abort & open_q & (open_queue == 2'(q));
      end
    end
  end

  // The count gates open on every event and clear, and the flops still hold at saturation.
  logic queue_clear;
  logic frames_clear;
  logic drop_count_gclk;
  logic abort_count_gclk;
  logic frames_gclk;

  assign queue_clear = reg_write & (reg_addr[3:2] == 2'd0);
  assign frames_clear = reg_write & (reg_addr[3:0] == 4'h5);

  clk_gate u_drop_count_gate (
    .clk     (clk),
    .enable  (queue_clear || drop_hit != 4'd0),
    .test_en (test_mode),
    .gclk    (drop_count_gclk)
  );

  clk_gate u_abort_count_gate (
    .clk     (clk),
    .enable  (queue_clear || abort_hit != 4'd0),
    .test_en (test_mode),
    .gclk    (abort_count_gclk)
  );

  always_ff @(posedge drop_count_gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++) begin
        drop_count[q] <= 16'h0;
      end
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (reg_write && reg_addr[3:0] == 4'(q)) begin
          drop_count[q] <= 16'h0;
        end else if (drop_hit[q] && drop_count[q] != 16'hFFFF) begin
          drop_count[q] <= drop_count[q] + 16'h1;
        end
      end
    end
  end

  always_ff @(posedge abort_count_gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++) begin
        abort_count[q] <= 16'h0;
      end
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (reg_write && reg_addr[3:0] == 4'(q)) begin
          abort_count[q] <= 16'h0;
        end else if (abort_hit[q] && abort_count[q] != 16'hFFFF) begin
          abort_count[q] <= abort_count[q] + 16'h1;
        end
      end
    end
  end

  clk_gate u_frames_gate (
    .clk     (clk),
    .enable  (frames_clear || frame_done),
    .test_en (test_mode),
    .gclk    (frames_gclk)
  );

  always_ff @(posedge frames_gclk or negedge rst_n) begin
    if (!rst_n) begin
      data_frames <= 16'h0;
      idle_frames <= 16'h0;
    end else if (frames_clear) begin
      data_frames <= 16'h0;
      idle_frames <= 16'h0;
    end else if (frame_done) begin
      if (frame_length != 5'd0 && data_frames != 16'hFFFF) begin
        data_frames <= data_frames + 16'h1;
      end
      if (frame_length == 5'd0 && idle_frames != 16'hFFFF) begin
        idle_frames <= idle_frames + 16'h1;
      end
    end
  end

  // QUEUE SAFETY
  tail_before_payload: assert property (@(posedge clk) disable iff (!board_rst_n || !rst_n)
    !(wr_valid && open_q) || tail_pending == 3'd0);
  one_packet_open: assert property (@(posedge clk) disable iff (!board_rst_n || !rst_n)
    !hdr_valid || !open_q);
  no_overrun: assert property (@(posedge clk) disable iff (!board_rst_n || !rst_n)
    !open_q || (write_ptr - read_count[open_queue] <= QUEUE_BYTES));

endmodule
