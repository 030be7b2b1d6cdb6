// Code chip readers of the search: the delay line feed and the shadow fill for the next group.
module srch_code #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,        // begin a search at group 0
  input  logic        stop,
  input  logic [2:0]  code_sel,
  input  logic        shadow_go,    // fill the shadow for the following group
  output logic        shadow_busy,
  output logic        chip_shift,
  output logic        chip_in,
  input  logic        feed_pop,
  output logic        feed_chip,
  output logic        feed_full,
  output logic        code_req,
  output logic [6:0]  code_addr,
  input  logic        code_ack,
  input  logic [63:0] code_word
);

  localparam int TAPS = 2 * LANES;
  localparam int GROUPS = (1023 + TAPS - 1) / TAPS;
  localparam int DEPTH = 16;
  localparam int GROUP_FEED = 1022;

  function automatic logic [9:0] next_chip(input logic [9:0] chip);
    return (chip == 10'd1022) ? 10'd0 : chip + 10'd1;
  endfunction

  function automatic logic word_end(input logic [9:0] chip);
    return (chip[5:0] == 6'd63) || (chip == 10'd1022);
  endfunction

  function automatic logic [9:0] add_taps(input logic [9:0] chip);
    logic [10:0] sum;
    sum = 11'(chip) + 11'(TAPS);
    return (sum >= 11'd1023) ? 10'(sum - 11'd1023) : sum[9:0];
  endfunction

  logic              feed_on;
  logic [9:0]        feed_ptr;
  logic [63:0]       feed_word;
  logic              feed_word_ok;
  logic [9:0]        feed_left;
  logic [5:0]        feed_group;
  logic [DEPTH - 1:0] queue;
  logic [4:0]        queue_count;
  logic              feed_push;
  logic              feed_room;
  logic              feed_wants;
  logic              pick_valid;   // a chip on its way from the word to the queue
  logic [7:0]        pick_byte;
  logic [2:0]        pick_index;
  logic              push_valid;   // the chip enters the queue in this cycle
  logic              push_bit;

  logic              shadow_on;
  logic [9:0]        shadow_ptr;
  logic [63:0]       shadow_word;
  logic              shadow_word_ok;
  logic [6:0]        shadow_left;
  logic [5:0]        shadow_group;
  logic              shadow_wants;
  logic              shadow_begin; // shadow_go, one cycle later
  logic              shadow_step;  // chip_shift one cycle early
  logic [7:0]        shadow_byte;
  logic [2:0]        shadow_index;

  logic              request_shadow;
  logic              request_stale;

  // FEED READER
  assign feed_room = (queue_count + 5'(pick_valid) + 5'(push_valid)) < 5'(DEPTH);
  assign feed_push = feed_on && feed_word_ok && (feed_left != '0) && feed_room;
  assign feed_wants = feed_on && !feed_word_ok && (feed_left != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_on <= 1'b0;
      feed_ptr <= '0;
      feed_word_ok <= 1'b0;
      feed_left <= '0;
      feed_group <= '0;
    end else if (start) begin
      feed_on <= 1'b1;
      feed_ptr <= 10'(TAPS);
      feed_word_ok <= 1'b0;
      feed_left <= 10'(GROUP_FEED);
      feed_group <= '0;
    end else if (stop) begin
      feed_on <= 1'b0;
      feed_word_ok <= 1'b0;
    end else if (feed_on) begin
      if (feed_push) begin
        feed_ptr <= next_chip(feed_ptr);
        feed_left <= feed_left - 10'd1;
        if (word_end(feed_ptr)) begin
          feed_word_ok <= 1'b0;
        end
      end else if (feed_left == '0) begin
        if (feed_group == 6'(GROUPS - 1)) begin
          feed_group <= '0;
          feed_ptr <= 10'(TAPS);
        end else begin
          feed_group <= feed_group + 6'd1;
          feed_ptr <= add_taps(10'(feed_group + 6'd1) * 10'(TAPS));
        end
        feed_left <= 10'(GROUP_FEED);
        feed_word_ok <= 1'b0;
      end else if (code_ack && !request_shadow && !request_stale) begin
        feed_word_ok <= 1'b1;
      end
    end
  end

  logic feed_word_gclk;

  clk_gate u_feed_word_gate (
    .clk     (clk),
    .enable  (code_ack && !request_shadow && !request_stale),
    .test_en (test_mode),
    .gclk    (feed_word_gclk)
  );

  always_ff @(posedge feed_word_gclk or negedge rst_n) begin
    if (!rst_n) begin
      feed_word <= '0;
    end else if (code_ack && !request_shadow && !request_stale) begin
      feed_word <= code_word;
    end
  end

  // FEED QUEUE
  // Sixteen chips last 64 cycles at the delay line, which covers a word fetch queued behind an
  // open shadow request, also at the jump between groups. A chip takes two cycles from the word
  // to the queue, a byte select and then a bit select, to keep the 64-way select short.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_byte <= '0;
      pick_index <= '0;
      push_valid <= 1'b0;
      push_bit <= 1'b0;
    end else begin
      pick_valid <= feed_push && !start && !stop;
      pick_byte <= feed_word[8 * feed_ptr[5:3] +: 8];
      pick_index <= feed_ptr[2:0];
      push_valid <= pick_valid && !start && !stop;
      push_bit <= pick_byte[pick_index];
    end
  end

  // A start or stop empties the queue through its count alone, so the chip slots do not wait
  // for those terms.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else if (start || stop) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 5'(push_valid) - 5'(feed_pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
    end else begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (feed_pop) begin
          if (push_valid && 5'(slot + 1) == queue_count) begin
            queue[slot] <= push_bit;
          end else if (slot < DEPTH - 1) begin
            queue[slot] <= queue[slot + 1];
          end
        end else if (push_valid && 5'(slot) == queue_count) begin
          queue[slot] <= push_bit;
        end
      end
    end
  end

  assign feed_chip = queue[0];
  assign feed_full = (queue_count == 5'(DEPTH));

  // SHADOW READER
  // The fill starts a cycle after shadow_go, which comes from the wide wipe_valid net. The
  // next group needs the shadow only 4,092 cycles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_begin <= 1'b0;
    end else begin
      shadow_begin <= shadow_go && !start && !stop;
    end
  end

  assign shadow_wants = shadow_on && !shadow_word_ok;
  assign shadow_busy = shadow_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_on <= 1'b0;
      shadow_ptr <= '0;
      shadow_word_ok <= 1'b0;
      shadow_left <= '0;
      shadow_group <= '0;
      shadow_step <= 1'b0;
      shadow_byte <= '0;
      shadow_index <= '0;
      chip_shift <= 1'b0;
      chip_in <= 1'b0;
    end else if (start) begin
      shadow_on <= 1'b1;
      shadow_ptr <= '0;
      shadow_word_ok <= 1'b0;
      shadow_left <= 7'(TAPS);
      shadow_group <= 6'd1;
      shadow_step <= 1'b0;
      chip_shift <= 1'b0;
    end else if (stop) begin
      shadow_on <= 1'b0;
      shadow_word_ok <= 1'b0;
      shadow_step <= 1'b0;
      chip_shift <= 1'b0;
    end else begin
      // The chip select is split over two cycles, a byte and then a bit.
      shadow_step <= shadow_on && shadow_word_ok;
      shadow_byte <= shadow_word[8 * shadow_ptr[5:3] +: 8];
      shadow_index <= shadow_ptr[2:0];
      chip_shift <= shadow_step;
      chip_in <= shadow_byte[shadow_index];
      if (shadow_begin) begin
        shadow_on <= 1'b1;
        shadow_ptr <= 10'(shadow_group) * 10'(TAPS);
        shadow_word_ok <= 1'b0;
        shadow_left <= 7'(TAPS);
        if (shadow_group == 6'(GROUPS - 1)) begin
          shadow_group <= '0;
        end else begin
          shadow_group <= shadow_group + 6'd1;
        end
      end else if (shadow_on && shadow_word_ok) begin
        shadow_ptr <= next_chip(shadow_ptr);
        shadow_left <= shadow_left - 7'd1;
        if (shadow_left == 7'd1) begin
          shadow_on <= 1'b0;
        end
        if (word_end(shadow_ptr)) begin
          shadow_word_ok <= 1'b0;
        end
      end else if (code_ack && request_shadow && !request_stale) begin
        shadow_word_ok <= 1'b1;
      end
    end
  end

  logic shadow_word_gclk;

  clk_gate u_shadow_word_gate (
    .clk     (clk),
    .enable  (code_ack && request_shadow && !request_stale),
    .test_en (test_mode),
    .gclk    (shadow_word_gclk)
  );

  always_ff @(posedge shadow_word_gclk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_word <= '0;
    end else if (code_ack && request_shadow && !request_stale) begin
      shadow_word <= code_word;
    end
  end

  // CODE PORT
  // A request stays up until its ack even after a stop, because the port requires it. Its
  // word is then dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_req <= 1'b0;
      request_stale <= 1'b0;
    end else if (code_req) begin
      if (code_ack) begin
        code_req <= 1'b0;
        request_stale <= 1'b0;
      end else if (start || stop) begin
        request_stale <= 1'b1;
      end
    end else if (!start && !stop) begin
      code_req <= feed_wants || shadow_wants;
    end
  end

  // The address and owner of the next request are loaded whenever no request is open, also in
  // a start or stop cycle that issues none.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_addr <= '0;
      request_shadow <= 1'b0;
    end else if (!code_req) begin
      if (feed_wants) begin
        code_addr <= {code_sel, feed_ptr[9:6]};
        request_shadow <= 1'b0;
      end else if (shadow_wants) begin
        code_addr <= {code_sel, shadow_ptr[9:6]};
        request_shadow <= 1'b1;
      end
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!feed_pop || queue_count != '0);
      assert (!shadow_begin || !shadow_on);
    end
  end

endmodule
