// Code requests of the search readers, which may rise only between a start and the next stop.
module srch_idle (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  input  logic        stop,
  input  logic [2:0]  code_sel,
  input  logic        shadow_go,
  input  logic        feed_pop,
  input  logic        code_ack,
  input  logic [63:0] code_word,
  output logic        shadow_busy,
  output logic        chip_shift,
  output logic        chip_in,
  output logic        feed_chip,
  output logic        feed_full,
  output logic        code_req,
  output logic [6:0]  code_addr
);

  logic running;
  logic running_q;
  logic request_q;

  srch_code #(
    .LANES (16)  // as divest_isl builds it
  ) u_code (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .start       (start),
    .stop        (stop),
    .code_sel    (code_sel),
    .shadow_go   (shadow_go),
    .shadow_busy (shadow_busy),
    .chip_shift  (chip_shift),
    .chip_in     (chip_in),
    .feed_pop    (feed_pop),
    .feed_chip   (feed_chip),
    .feed_full   (feed_full),
    .code_req    (code_req),
    .code_addr   (code_addr),
    .code_ack    (code_ack),
    .code_word   (code_word)
  );

  // SEARCH STATE
  // A start wins over a stop in the same cycle, as in srch_accum, where both meet only when a
  // start is taken in the cycle of srch_done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      running_q <= 1'b0;
      request_q <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
      end else if (stop) begin
        running <= 1'b0;
      end
      running_q <= running;
      request_q <= code_req;
    end
  end

  // ENVIRONMENT
  // srch_accum raises shadow_go only with chip_load in a running search and never with halt.
  // chip_load falls at the start of the final group, thousands of cycles before finish. The port
  // acks only a raised request, and a popped chip must be in the queue.
  always_comb begin
    assume (!shadow_go || (running && !stop));
    assume (!code_ack || code_req);
    assume (!feed_pop || u_code.queue_count != 5'd0);
  end

  // RULE
  always_comb begin
    if (rst_n) begin
      assert (!code_req || request_q || running_q);
    end
  end

endmodule
