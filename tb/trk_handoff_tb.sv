// Unit testbench of the tracking channel's hand-off and resume at every prompt position.
`timescale 1ns / 1ps

module trk_handoff_tb;

  localparam int PHASES = 2046;
  localparam int IDLE_COUNT = 7;
  localparam int SPEC_BOUND = 11;            // with a read in flight
  localparam int SLOT_BOUND = 16;
  localparam int BUCKETS = 42;               // counts 0 to 40, and none
  localparam int NONE = 41;
  localparam logic [15:0] ADDR_T_FIRST = 16'h0033;
  localparam logic [2:0] HANDOFF_CODE = 3'd2;
  localparam logic [2:0] SLOT_CODE = 3'd5;

  // CLOCK, TIME AND SAMPLES
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [47:0] time_now = '0;
  logic        smp_valid;
  logic [7:0]  smp_i = 8'h35;
  logic [7:0]  smp_q = 8'hCA;

  always #4.255 clk = ~clk;

  // Samples come in odd cycles, so the last write W of a search is even and its samples reach
  // the channel in W + 3, W + 5 and so on.
  assign smp_valid = time_now[0];

  always @(posedge clk) begin
    time_now <= time_now + 48'd1;
    if (smp_valid) begin
      smp_i <= smp_i + 8'd37;
      smp_q <= smp_q - 8'd11;
    end
  end

  // CHANNEL
  logic        enable = 1'b0;
  logic        ho_valid = 1'b0;
  logic [10:0] ho_phase = '0;
  logic        code_req;
  logic        code_urgent;
  logic [6:0]  code_addr;
  logic        code_ack;
  logic [63:0] code_word;
  logic        reg_req = 1'b0;
  logic [15:0] reg_addr = '0;
  logic        reg_ack;
  logic [63:0] reg_rdata;

  trk_chan dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .time_now      (time_now),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .enable        (enable),
    .code_sel      (SLOT_CODE),
    .doppler       (8'd0),
    .ho_valid      (ho_valid),
    .ho_phase      (ho_phase),
    .ho_freq       (32'h0001_2345),
    .ho_code_sel   (HANDOFF_CODE),
    .code_req      (code_req),
    .code_urgent   (code_urgent),
    .code_addr     (code_addr),
    .code_ack      (code_ack),
    .code_word     (code_word),
    .epoch         (),
    .lock          (),
    .code_phase    (),
    .carrier_phase (),
    .cn0           (),
    .reg_req       (reg_req),
    .reg_we        (1'b0),
    .reg_addr      (reg_addr),
    .reg_wdata     (64'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  // CODE PORT
  logic        port_men;
  logic [7:0]  port_addr;
  logic [63:0] frame_rdata;

  code_port port (
    .clk             (clk),
    .rst_n           (rst_n),
    .active          (1'b0),
    .srch_code_req   (1'b0),
    .srch_code_addr  (7'd0),
    .srch_code_ack   (),
    .trk_code_req    (code_req),
    .trk_code_urgent (code_urgent),
    .trk_code_addr   (code_addr),
    .trk_code_ack    (code_ack),
    .tx_code_req     (1'b0),
    .tx_code_addr    (7'd0),
    .tx_code_ack     (),
    .code_word       (code_word),
    .entry_req       (1'b0),
    .entry_index     (7'd0),
    .entry_grant     (),
    .entry_valid     (),
    .port_men        (port_men),
    .port_addr       (port_addr),
    .rdata0          (frame_rdata),
    .rdata1          (64'd0)
  );

  // ACTIVE FRAME SRAM
  // Entries in the lower half, codes in the upper. Read data comes in the third cycle after the
  // access, as from the wrapper's input and output registers.
  logic [63:0] frame [0:255];
  logic        frame_access;
  logic [7:0]  frame_addr;
  logic [63:0] frame_out;

  initial begin
    for (int index = 0; index < 128; index++) frame[index] = '0;
    $readmemh("tests/cases/codes.hex", frame, 128, 255);
  end

  always @(posedge clk) begin
    frame_access <= port_men;
    frame_addr <= port_addr;
    if (frame_access) frame_out <= frame[frame_addr];
    frame_rdata <= frame_out;
  end

  // SAMPLE PATH PROBES
  // A taken sample with its prompt chip held, and one with all three replica chips held.
  wire prompt_held = dut.take_sample && dut.ok_prompt;
  wire replicas_held = dut.take_sample && !dut.sample_miss;

  // CODE REQUESTS
  logic        request_open = 1'b0;      // raised and not yet acknowledged
  int          raise_count = 0;
  longint      raise_cycle [0:63];
  logic [6:0]  raise_addr [0:63];

  always @(negedge clk) begin
    if (code_req && !request_open && raise_count < 64) begin
      raise_cycle[raise_count] = longint'(time_now);
      raise_addr[raise_count] = code_addr;
      raise_count++;
    end
    request_open = code_req && !code_ack;
  end

  // RESULTS
  // Rows 0 to 18 are the hand-off cases, rows 19 and 20 the resumes. The raise tables run from
  // W - 9 to W + 2, with a last row for none.
  localparam int CASES = 19;
  localparam int OFFSETS = 12;

  string case_name [0:CASES-1];
  int    case_runs [0:CASES-1];
  int    case_in_flight [0:CASES-1];
  int    case_max [0:CASES-1];
  int    case_worst [0:CASES-1];
  int    counts [0:CASES+1][0:BUCKETS-1];
  int    raise_seen [0:OFFSETS];
  int    raise_last [0:OFFSETS];
  int    raise_in_flight [0:OFFSETS];
  int    raise_max [0:OFFSETS];
  int    raise_worst [0:OFFSETS];
  int    resume_runs [0:1];
  int    resume_prompt_max [0:1];
  int    resume_prompt_worst [0:1];
  int    resume_replicas_max [0:1];
  int    resume_replicas_worst [0:1];
  int    resume_wasted [0:1];
  int    errors = 0;

  initial begin
    for (int index = 0; index < CASES; index++) begin
      case_runs[index] = 0;
      case_in_flight[index] = 0;
      case_max[index] = 0;
      case_worst[index] = 0;
    end
    for (int index = 0; index < CASES + 2; index++) begin
      for (int bucket = 0; bucket < BUCKETS; bucket++) counts[index][bucket] = 0;
    end
    for (int index = 0; index <= OFFSETS; index++) begin
      raise_seen[index] = 0;
      raise_last[index] = 0;
      raise_in_flight[index] = 0;
      raise_max[index] = 0;
      raise_worst[index] = 0;
    end
    for (int index = 0; index < 2; index++) begin
      resume_runs[index] = 0;
      resume_prompt_max[index] = 0;
      resume_prompt_worst[index] = 0;
      resume_replicas_max[index] = 0;
      resume_replicas_worst[index] = 0;
      resume_wasted[index] = 0;
    end
  end

  task automatic report_error(input string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $time, text);
  endtask

  function automatic string cycle_name(input int offset);
    if (offset == NONE) return "none";
    if (offset < 0) return $sformatf("W - %0d", -offset);
    if (offset > 0) return $sformatf("W + %0d", offset);
    return "W";
  endfunction

  function automatic string count_text(input int count);
    if (count == NONE) return "none";
    return $sformatf("%0d", count);
  endfunction

  // STEPS
  // The bench drives its inputs 1 ns after the clock edge that starts a cycle and reads the
  // outputs at the falling edge, so that Icarus and Verilator order them alike.
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic step_to(input longint cycle);
    do next_cycle();
    while (longint'(time_now) < cycle);
  endtask

  function automatic longint even_cycle(input longint cycle);
    return cycle + cycle % 2;
  endfunction

  task automatic reset_channel();
    next_cycle();
    rst_n = 1'b0;
    enable = 1'b0;
    ho_valid = 1'b0;
    next_cycle();
    next_cycle();
    rst_n = 1'b1;
    enable = 1'b1;
    raise_count = 0;
  endtask

  // The strobe comes in W + 2 and the phase is held afterwards, as the search holds it.
  task automatic hand_off(input longint last_write, input int phase, output logic read_in_flight);
    step_to(last_write + 2);
    ho_valid = 1'b1;
    ho_phase = 11'(phase);
    @(negedge clk);
    read_in_flight = code_req;
    step_to(last_write + 3);
    ho_valid = 1'b0;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [63:0] value);
    next_cycle();
    reg_req = 1'b1;
    reg_addr = address;
    next_cycle();
    reg_req = 1'b0;
    @(negedge clk);
    value = reg_ack ? reg_rdata : '0;
    if (!reg_ack) report_error($sformatf("no answer to a read of 0x%04h", address));
  endtask

  // TRK_T_FIRST less W, or NONE when no first sample is taken by W + 40. The first read is
  // answered in W + 8, the earliest cycle that can show a first sample in W + 7.
  task automatic first_count(input longint last_write, output int count);
    logic [63:0] value;
    step_to(last_write + 6);
    read_register(ADDR_T_FIRST, value);
    while (!value[63] && longint'(time_now) < last_write + 40) read_register(ADDR_T_FIRST, value);
    count = value[63] ? int'(longint'(value[47:0]) - last_write) : NONE;
  endtask

  // Latest request raised from W - 9 to W + 2, as an offset from W, or NONE. Every raise in
  // that window is counted as seen.
  function automatic int last_raise(input longint last_write);
    int offset;
    offset = NONE;
    for (int index = 0; index < raise_count; index++) begin
      if (raise_cycle[index] >= last_write - 9 && raise_cycle[index] <= last_write + 2) begin
        offset = int'(raise_cycle[index] - last_write);
        raise_seen[offset + 9]++;
      end
    end
    return offset;
  endfunction

  // A hand-off with no read in flight in its strobe cycle must give exactly 7. With one in
  // flight it must give at most 11, and never more than the slot's 16.
  task automatic judge(input int case_index, input int phase, input int count, input logic read_in_flight,
                       input int raise_offset);
    int row;
    case_runs[case_index]++;
    counts[case_index][count]++;
    if (read_in_flight) case_in_flight[case_index]++;
    if (count > case_max[case_index]) begin
      case_max[case_index] = count;
      case_worst[case_index] = phase;
    end

    row = raise_offset == NONE ? OFFSETS : raise_offset + 9;
    raise_last[row]++;
    if (read_in_flight) raise_in_flight[row]++;
    if (count > raise_max[row]) begin
      raise_max[row] = count;
      raise_worst[row] = phase;
    end

    if (count == NONE) begin
      report_error($sformatf("%s, ho_phase %0d: no first prompt sample by W + 40", case_name[case_index], phase));
    end else if (!read_in_flight && count != IDLE_COUNT) begin
      report_error($sformatf("%s, ho_phase %0d: TRK_T_FIRST - W = %0d with no read in flight, expected %0d",
                             case_name[case_index], phase, count, IDLE_COUNT));
    end else if (read_in_flight && count > SLOT_BOUND) begin
      report_error($sformatf("%s, ho_phase %0d, read raised in %s: TRK_T_FIRST - W = %0d, over the slot's %0d",
                             case_name[case_index], phase, cycle_name(raise_offset), count, SLOT_BOUND));
    end else if (read_in_flight && count > SPEC_BOUND) begin
      report_error($sformatf("%s, ho_phase %0d, read raised in %s: TRK_T_FIRST - W = %0d, over %0d",
                             case_name[case_index], phase, cycle_name(raise_offset), count, SPEC_BOUND));
    end
  endtask

  // HAND-OFF RUNS
  // Chip 63 of a word, or chip 1,022 of word 15, at its second half: the next sample moves the
  // prompt into the next word.
  function automatic int word_exit(input int word);
    return word == 15 ? PHASES - 1 : 128 * word + 127;
  endfunction

  task automatic idle_after_reset(input int phase);
    longint last_write;
    logic   read_in_flight;
    int     count;
    reset_channel();
    last_write = even_cycle(longint'(time_now) + 4);
    hand_off(last_write, phase, read_in_flight);
    first_count(last_write, count);
    judge(0, phase, count, read_in_flight, last_raise(last_write));
  endtask

  // The first hand-off puts the prompt at chip 10 of a word, so both words are held and no
  // request is open 24 cycles later.
  task automatic idle_while_tracking(input int phase);
    longint first_write;
    longint last_write;
    logic   read_in_flight;
    int     count;
    reset_channel();
    first_write = even_cycle(longint'(time_now) + 4);
    last_write = first_write + 24;
    hand_off(first_write, 128 * (phase % 16) + 20, read_in_flight);
    hand_off(last_write, phase, read_in_flight);
    if (read_in_flight) report_error($sformatf("idle while tracking, ho_phase %0d: a read is in flight", phase));
    first_count(last_write, count);
    judge(1, phase, count, read_in_flight, last_raise(last_write));
  endtask

  // The tracked prompt enters a new word at the sample in W + crossing, and the request for the
  // word after it follows.
  task automatic crossing_before(input int case_index, input int crossing, input int phase);
    longint first_write;
    longint last_write;
    logic   read_in_flight;
    int     count;
    int     samples;
    reset_channel();
    first_write = even_cycle(longint'(time_now) + 4);
    last_write = first_write + 32;
    samples = (32 + crossing - 3) / 2;
    hand_off(first_write, (word_exit((phase + case_index) % 16) - samples + PHASES) % PHASES, read_in_flight);
    hand_off(last_write, phase, read_in_flight);
    first_count(last_write, count);
    judge(case_index, phase, count, read_in_flight, last_raise(last_write));
  endtask

  // trk_enable falls after nine tracked samples and rises in W + resume, so the refetch of both
  // words runs into the hand-off.
  task automatic resume_before(input int case_index, input int resume, input int phase);
    longint first_write;
    longint last_write;
    logic   read_in_flight;
    int     count;
    reset_channel();
    first_write = even_cycle(longint'(time_now) + 4);
    last_write = first_write + 40;
    hand_off(first_write, (7 * phase + 300 * case_index + 50) % PHASES, read_in_flight);
    step_to(first_write + 20);
    enable = 1'b0;
    step_to(last_write + resume);
    enable = 1'b1;
    hand_off(last_write, phase, read_in_flight);
    first_count(last_write, count);
    judge(case_index, phase, count, read_in_flight, last_raise(last_write));
  endtask

  // RESUME RUNS
  // The prompt stands at the given position (in samples) while trk_enable is low. From the rise
  // in cycle r the code rate is the nominal half chip per sample, since the loops have used no
  // period yet. A word is wasted when it arrives after the prompt has left it, and the channel
  // correlates again from the first sample after its last sample without the chips held.
  task automatic resume_run(input int parity, input int position);
    longint first_write;
    longint resume_cycle;
    logic   read_in_flight;
    int     samples;
    int     prompt_back;
    int     replicas_back;
    int     needed;
    int     word;
    reset_channel();
    first_write = even_cycle(longint'(time_now) + 4);
    hand_off(first_write, (position - 10 + PHASES) % PHASES, read_in_flight);
    step_to(first_write + 22);
    enable = 1'b0;
    resume_cycle = first_write + 33 + longint'(parity);
    step_to(resume_cycle);
    enable = 1'b1;

    samples = 0;
    prompt_back = NONE;
    replicas_back = NONE;
    for (int offset = 0; offset < 40; offset++) begin
      @(negedge clk);
      if (smp_valid) begin
        samples++;
        if (!prompt_held) prompt_back = NONE;
        else if (prompt_back == NONE) prompt_back = offset;
        if (!replicas_held) replicas_back = NONE;
        else if (replicas_back == NONE) replicas_back = offset;
      end
      if (code_req && code_ack) begin
        needed = ((position + samples) % PHASES) / 128;
        word = int'(code_addr[3:0]);
        if (word != needed && word != (needed + 1) % 16) begin
          resume_wasted[parity]++;
          report_error($sformatf("resume at position %0d, r + %0d: word %0d arrives with the prompt in word %0d",
                                 position, offset, word, needed));
        end
      end
    end

    for (int index = 0; index < raise_count; index++) begin
      if (raise_cycle[index] >= resume_cycle) begin
        if (raise_addr[index][6:4] != SLOT_CODE) begin
          report_error($sformatf("resume at position %0d: request for code %0d, trk_code_sel is %0d",
                                 position, raise_addr[index][6:4], SLOT_CODE));
        end
        for (int other = 0; other < index; other++) begin
          if (raise_cycle[other] >= resume_cycle && raise_addr[other] == raise_addr[index]) begin
            resume_wasted[parity]++;
            report_error($sformatf("resume at position %0d: word %0d requested again in r + %0d",
                                   position, raise_addr[index][3:0], raise_cycle[index] - resume_cycle));
          end
        end
      end
    end

    resume_runs[parity]++;
    counts[CASES + parity][prompt_back]++;
    if (prompt_back > resume_prompt_max[parity]) begin
      resume_prompt_max[parity] = prompt_back;
      resume_prompt_worst[parity] = position;
    end
    if (replicas_back > resume_replicas_max[parity]) begin
      resume_replicas_max[parity] = replicas_back;
      resume_replicas_worst[parity] = position;
    end
    if (prompt_back == NONE || replicas_back == NONE) begin
      report_error($sformatf("resume at position %0d: not correlating by r + 40", position));
    end
  endtask

  // SUMMARY
  // Columns are padded here, because the two simulators pad %d differently.
  function automatic string align_left(input string text, input int width);
    string padded;
    padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  function automatic string align_right(input string text, input int width);
    string padded;
    padded = text;
    while (padded.len() < width) padded = {" ", padded};
    return padded;
  endfunction

  function automatic string number(input int value, input int width);
    return align_right(count_text(value), width);
  endfunction

  function automatic string histogram(input int row);
    string text;
    text = "";
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      if (counts[row][bucket] != 0) text = {text, " ", count_text(bucket), ":", $sformatf("%0d", counts[row][bucket])};
    end
    return text;
  endfunction

  task automatic print_summary();
    $display("");
    $display("hand-off: TRK_T_FIRST - W over every ho_phase");
    $display("  %s   runs  in flight  max  at phase  counts", align_left("case", 38));
    for (int index = 0; index < CASES; index++) begin
      $display("  %s %s %s %s %s %s", align_left(case_name[index], 38), number(case_runs[index], 6),
               number(case_in_flight[index], 10), number(case_max[index], 4), number(case_worst[index], 9),
               histogram(index));
    end
    $display("");
    $display("hand-off by the cycle in which the channel raised a request");
    $display("  raised    runs  last  in flight  max  at phase");
    for (int index = 0; index <= OFFSETS; index++) begin
      if (raise_seen[index] != 0 || raise_last[index] != 0) begin
        $display("  %s %s %s %s %s %s", align_left(cycle_name(index == OFFSETS ? NONE : index - 9), 7),
                 number(raise_seen[index], 6), number(raise_last[index], 5), number(raise_in_flight[index], 10),
                 number(raise_max[index], 4), number(raise_worst[index], 9));
      end
    end
    $display("");
    $display("resume: cycles from the rise of trk_enable to correlation, prompt chip and all three chips");
    $display("  %s  runs  prompt  position  all three  position  wasted  prompt counts", align_left("rise", 18));
    for (int parity = 0; parity < 2; parity++) begin
      $display("  %s %s %s %s %s %s %s %s", align_left(parity == 0 ? "in a sample cycle" : "between samples", 18),
               number(resume_runs[parity], 5), number(resume_prompt_max[parity], 7),
               number(resume_prompt_worst[parity], 9), number(resume_replicas_max[parity], 10),
               number(resume_replicas_worst[parity], 9), number(resume_wasted[parity], 7), histogram(CASES + parity));
    end
    $display("");
  endtask

  // SEQUENCE
  initial begin
    case_name[0] = "idle after reset";
    case_name[1] = "idle while tracking";
    for (int entry = 0; entry < 6; entry++) begin
      case_name[2 + entry] = {"tracked prompt enters a word in ", cycle_name(2 * entry - 9)};
    end
    for (int entry = 0; entry < 11; entry++) begin
      case_name[8 + entry] = {"trk_enable rises in ", cycle_name(entry - 9)};
    end

    for (int phase = 0; phase < PHASES; phase++) idle_after_reset(phase);
    for (int phase = 0; phase < PHASES; phase++) idle_while_tracking(phase);
    for (int entry = 0; entry < 6; entry++) begin
      for (int phase = 0; phase < PHASES; phase++) crossing_before(2 + entry, 2 * entry - 9, phase);
    end
    for (int entry = 0; entry < 11; entry++) begin
      for (int phase = 0; phase < PHASES; phase++) resume_before(8 + entry, entry - 9, phase);
    end
    for (int parity = 0; parity < 2; parity++) begin
      for (int position = 0; position < PHASES; position++) resume_run(parity, position);
    end

    // Some run must have raised a request in every cycle from W - 5 to W + 2.
    for (int offset = -5; offset <= 2; offset++) begin
      if (raise_seen[offset + 9] == 0) report_error({"no run raised a request in ", cycle_name(offset)});
    end

    print_summary();
    $display("errors %0d", errors);
    if (errors == 0) begin
      $display("HANDOFF SWEEP PASS");
      $finish;
    end else begin
      $display("HANDOFF SWEEP FAIL");
      $fatal(1, "hand-off sweep failed");
    end
  end

endmodule
