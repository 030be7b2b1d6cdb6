// Answer packet builder, transmit FIFO and transmit link of the host interface.
module host_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_rst_n,
  input  logic        test_mode,
  input  logic        board_rst_n,    // reset pin, for the assertions only
  input  logic        host_en,
  input  logic        hold,

  // TRANSMIT LINK
  output logic [7:0]  tx_data,
  output logic        tx_valid,
  input  logic        tx_ready,

  // ANSWER REQUEST
  input  logic        ans_valid,
  input  logic [1:0]  ans_kind,       // 0 write, 1 read, 2 relay
  input  logic [1:0]  ans_status,
  input  logic [1:0]  ans_queue,
  input  logic [15:0] ans_addr,       // stable until the answer is written
  input  logic [63:0] ans_data,
  output logic        ans_accept,
  output logic [4:0]  fifo_free
);

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_RELAY = 2'd2;
  localparam int DEPTH = 16;

  logic [7:0]  fifo_mem [DEPTH];
  logic [4:0]  wr_ptr;
  logic [4:0]  rd_ptr;
  logic [4:0]  fifo_count;

  logic        build_busy;
  logic [1:0]  build_kind;
  logic [1:0]  build_status;
  logic [1:0]  build_queue;
  logic [3:0]  build_index;
  logic [3:0]  build_last;
  logic [15:0] build_crc;
  logic [15:0] build_crc_next;
  logic [7:0]  build_byte;
  logic        build_crc_en;
  logic [4:0]  ans_size;

  // FIFO LEVEL
  assign fifo_count = wr_ptr - rd_ptr;
  assign fifo_free = 5'(DEPTH) - fifo_count;

  // ANSWER ACCEPT
  always_comb begin
    case (ans_kind)
      KIND_WRITE: ans_size = 5'd8;
      KIND_READ: ans_size = 5'd16;
      default: ans_size = 5'd6;
    endcase
  end

  assign ans_accept = ans_valid & ~build_busy & (fifo_free >= ans_size);

  // ANSWER BYTES
  always_comb begin
    case (build_kind)
      KIND_WRITE: build_last = 4'd7;
      KIND_READ: build_last = 4'd15;
      default: build_last = 4'd5;
    endcase
  end

  always_comb begin
    build_byte = 8'h00;
    if (build_index == 4'd0) begin
      build_byte = 8'hA5;
    end else if (build_index == 4'd1) begin
      case (build_kind)
        KIND_WRITE: build_byte = 8'h81;
        KIND_READ: build_byte = 8'h82;
        default: build_byte = {6'b100100, build_queue};
      endcase
    end else if (build_index == 4'd2) begin
      case (build_kind)
        KIND_WRITE: build_byte = 8'd3;
        KIND_READ: build_byte = 8'd11;
        default: build_byte = 8'd1;
      endcase
    end else if (build_index == build_last - 4'd1) begin
      build_byte = build_crc[15:8];
    end else if (build_index == build_last) begin
      build_byte = build_crc[7:0];
    end else if (build_kind == KIND_RELAY) begin
      build_byte = {6'b0, build_status};
    end else begin
      case (build_index)
        4'd3: build_byte = ans_addr[15:8];
        4'd4: build_byte = ans_addr[7:0];
        4'd5: build_byte = {6'b0, build_status};
        4'd6: build_byte = ans_data[63:56];
        4'd7: build_byte = ans_data[55:48];
        4'd8: build_byte = ans_data[47:40];
        4'd9: build_byte = ans_data[39:32];
        4'd10: build_byte = ans_data[31:24];
        4'd11: build_byte = ans_data[23:16];
        4'd12: build_byte = ans_data[15:8];
        default: build_byte = ans_data[7:0];
      endcase
    end
  end

  // The sync byte and the two CRC bytes stay out of the CRC.
  assign build_crc_en = (build_index != 4'd0) & (build_index < build_last - 4'd1);

  host_crc u_build_crc (
    .crc_in  (build_crc),
    .data    (build_byte),
    .crc_out (build_crc_next)
  );

  // BUILDER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_busy <= 1'b0;
      build_kind <= KIND_WRITE;
      build_status <= 2'd0;
      build_queue <= 2'd0;
      build_index <= 4'd0;
    end else if (ans_accept) begin
      build_busy <= 1'b1;
      build_kind <= ans_kind;
      build_status <= ans_status;
      build_queue <= ans_queue;
      build_index <= 4'd0;
    end else if (build_busy) begin
      build_index <= build_index + 4'd1;
      if (build_index == build_last) begin
        build_busy <= 1'b0;
      end
    end
  end

  // ANSWER CRC
  logic crc_load;
  logic crc_gclk;

  assign crc_load = ans_accept | (build_busy & build_crc_en);

  clk_gate u_crc_gate (
    .clk     (clk),
    .enable  (crc_load),
    .test_en (test_mode),
    .gclk    (crc_gclk)
  );

  always_ff @(posedge crc_gclk or negedge rst_n) begin
    if (!rst_n) begin
      build_crc <= 16'hFFFF;
    end else if (ans_accept) begin
      build_crc <= 16'hFFFF;
    end else if (build_busy && build_crc_en) begin
      build_crc <= build_crc_next;
    end
  end

  // FIFO WRITE
  logic fifo_gclk;

  clk_gate u_fifo_gate (
    .clk     (clk),
    .enable  (build_busy),
    .test_en (test_mode),
    .gclk    (fifo_gclk)
  );

  always_ff @(posedge fifo_gclk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= 5'd0;
      for (int i = 0; i < DEPTH; i++) begin
        fifo_mem[i] <= 8'h00;
      end
    end else if (build_busy) begin
      fifo_mem[wr_ptr[3:0]] <= build_byte;
      wr_ptr <= wr_ptr + 5'd1;
    end
  end

  // TRANSMIT LINK
  // The only flops that tx_ready reaches load at the end of an enable cycle, which makes the
  // input a four-cycle path.
  logic       tx_load;
  logic       tx_valid_q;
  logic [7:0] tx_data_q;

  assign tx_load = host_en & (~tx_valid_q | tx_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ptr <= 5'd0;
    end else if (tx_load && fifo_count != 5'd0) begin
      rd_ptr <= rd_ptr + 5'd1;
    end
  end

  // The link registers are reset by the divider reset only. A memory BIST hold clears them at
  // the enable edge at which it reaches the unit, the same edge that puts rst_n low.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      tx_valid_q <= 1'b0;
      tx_data_q <= 8'h00;
    end else if (host_en && hold) begin
      tx_valid_q <= 1'b0;
      tx_data_q <= 8'h00;
    end else if (tx_load) begin
      if (fifo_count != 5'd0) begin
        tx_valid_q <= 1'b1;
        tx_data_q <= fifo_mem[rd_ptr[3:0]];
      end else begin
        tx_valid_q <= 1'b0;
      end
    end
  end

  // PIN REGISTERS
  // The pins are launched on the falling edge of clk, half a cycle after the edge on which
  // host_clk rises, so that at the pads they change midway between host_clk edges. Only the
  // boundary-scan mux and the layout's hold delay cells may sit between these flops and the pads.
  always_ff @(negedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      tx_valid <= 1'b0;
      tx_data <= 8'h00;
    end else begin
      tx_valid <= tx_valid_q;
      tx_data <= tx_data_q;
    end
  end

  // LINK TIMING
  tx_on_enable: assert property (@(posedge clk) disable iff (!board_rst_n || !clk_rst_n)
    $past(host_en)
    || ($stable(tx_valid_q) && $stable(tx_data_q) && $stable(tx_valid) && $stable(tx_data)
        && $stable(rd_ptr)));
  fifo_bounded: assert property (@(posedge clk) disable iff (!board_rst_n || !rst_n)
    fifo_count <= 5'(DEPTH));
  answer_source_held: assert property (@(posedge clk) disable iff (!board_rst_n || !rst_n)
    !$past(build_busy && build_kind != KIND_RELAY) || ($stable(ans_addr) && $stable(ans_data)));

endmodule
