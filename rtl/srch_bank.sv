// Lane bank of the search: code delay line, sample broadcast and LANES correlator lanes.
module srch_bank #(
  parameter int LANES = 32
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic [(LANES + 7) / 8 - 1:0] group_en,
  input  logic                       wipe_valid,
  input  logic signed [3:0]          wipe_i,
  input  logic signed [3:0]          wipe_q,
  input  logic                       chip_load,
  input  logic                       chip_shift,
  input  logic                       chip_in,
  input  logic                       feed_shift,
  input  logic                       feed_in,
  input  logic                       clear,
  input  logic                       dump,
  input  logic                       shift,
  output logic [63:0]                dump_data
);

  localparam int TAPS = 2 * LANES;
  localparam int GROUPS = (LANES + 7) / 8;

  logic                    root_valid;
  logic signed [3:0]       root_i;
  logic signed [3:0]       root_q;
  logic                    root_clear;
  logic                    root_dump;
  logic                    root_shift;
  logic [TAPS - 1:0]       line;
  logic [TAPS - 1:0]       shadow;
  logic [63:0]             chain [LANES + 1];

  // ROOT STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_valid <= 1'b0;
      root_i <= '0;
      root_q <= '0;
      root_clear <= 1'b0;
      root_dump <= 1'b0;
      root_shift <= 1'b0;
    end else begin
      root_valid <= wipe_valid;
      root_shift <= shift;
      if (wipe_valid) begin
        root_i <= wipe_i;
        root_q <= wipe_q;
        root_clear <= clear;
        root_dump <= dump;
      end
    end
  end

  // CODE DELAY LINE
  logic line_gclk;

  clk_gate u_line_gate (
    .clk     (clk),
    .enable  (wipe_valid && (chip_load || feed_shift)),
    .test_en (test_mode),
    .gclk    (line_gclk)
  );

  always_ff @(posedge line_gclk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
    end else if (wipe_valid && chip_load) begin
      line <= shadow;
    end else if (wipe_valid && feed_shift) begin
      line <= {feed_in, line[TAPS - 1:1]};
    end
  end

  // SHADOW FOR THE NEXT GROUP
  logic shadow_gclk;

  clk_gate u_shadow_gate (
    .clk     (clk),
    .enable  (chip_shift),
    .test_en (test_mode),
    .gclk    (shadow_gclk)
  );

  always_ff @(posedge shadow_gclk or negedge rst_n) begin
    if (!rst_n) begin
      shadow <= '0;
    end else if (chip_shift) begin
      shadow <= {chip_in, shadow[TAPS - 1:1]};
    end
  end

  // GROUPS OF EIGHT LANES
  assign chain[LANES] = '0;
  assign dump_data = chain[0];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST_LANE = 8 * group;
    localparam int GROUP_LANES = (LANES - FIRST_LANE < 8) ? LANES - FIRST_LANE : 8;

    logic                          gclk;
    logic                          first;
    logic signed [3:0]             sample_i;
    logic signed [3:0]             sample_q;
    logic [4:1]                    negated_i;      // bit 0 of the negation equals sample bit 0
    logic [4:1]                    negated_q;
    logic signed [4:0]             plus_i;
    logic signed [4:0]             minus_i;
    logic signed [4:0]             plus_q;
    logic signed [4:0]             minus_q;
    logic [2 * GROUP_LANES - 1:0]  taps;

    clk_gate u_gate (
      .clk     (clk),
      .enable  (group_en[group]),
      .test_en (test_mode),
      .gclk    (gclk)
    );

    // GROUP STAGE
    // The sample is held for both cycles of a sample and is zero in a cycle without one, so a
    // missing sample adds nothing and keeps the rotation in step. The lanes register the
    // clear, dump and shift themselves.
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        first <= 1'b0;
        sample_i <= '0;
        sample_q <= '0;
        negated_i <= '0;
        negated_q <= '0;
      end else begin
        first <= root_valid;
        if (root_valid) begin
          sample_i <= root_i;
          sample_q <= root_q;
          negated_i <= 4'((-5'(root_i)) >>> 1);
          negated_q <= 4'((-5'(root_q)) >>> 1);
        end else if (!first) begin
          sample_i <= '0;
          sample_q <= '0;
          negated_i <= '0;
          negated_q <= '0;
        end
      end
    end

    // GROUP TAPS
    logic taps_gclk;

    clk_gate u_taps_gate (
      .clk     (clk),
      .enable  (group_en[group] && root_valid),
      .test_en (test_mode),
      .gclk    (taps_gclk)
    );

    always_ff @(posedge taps_gclk or negedge rst_n) begin
      if (!rst_n) begin
        taps <= '0;
      end else if (root_valid) begin
        taps <= line[2 * FIRST_LANE +: 2 * GROUP_LANES];
      end
    end

    assign plus_i = 5'(sample_i);
    assign plus_q = 5'(sample_q);
    assign minus_i = {negated_i, sample_i[0]};
    assign minus_q = {negated_q, sample_q[0]};

    // LANES
    for (genvar lane = 0; lane < GROUP_LANES; lane++) begin : g_lane
      srch_lane u_lane (
        .clk        (gclk),
        .core_clk   (clk),
        .group_enable (group_en[group]),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .first      (first),
        .chips      (taps[2 * lane +: 2]),
        .plus_i     (plus_i),
        .minus_i    (minus_i),
        .plus_q     (plus_q),
        .minus_q    (minus_q),
        .root_valid (root_valid),
        .root_clear (root_clear),
        .root_dump  (root_dump),
        .root_shift (root_shift),
        .dump_in    (chain[FIRST_LANE + lane + 1]),
        .dump_out   (chain[FIRST_LANE + lane])
      );
    end
  end

endmodule
