diff -ruN a/tb/divest_isl_tb.sv b/tb/divest_isl_tb.sv
--- a/tb/divest_isl_tb.sv	2026-12-25 10:01:38.432591872 +0000
+++ b/tb/divest_isl_tb.sv	2026-12-25 10:26:23.877970932 +0000
@@ -1,9 +1,9 @@
 // Self-checking top-level testbench of DIVEST-ISL, one test per run selected by +test.
 `timescale 1ns / 1ps
 
-`include "tb/host_bfm.sv"
-`include "tb/mod_monitor.sv"
-`include "tb/tap_bfm.sv"
+`include "host_bfm.sv"
+`include "mod_monitor.sv"
+`include "tap_bfm.sv"
 
 module divest_isl_tb;
 
@@ -185,6 +185,27 @@
     while (cycle < at_cycle) @(negedge clk);
   endtask
 
+  // MODULATOR LINK EDGES
+  // A cycle that begins with a rising edge of mod_clk has the parity of mod_rise. T0 and T1
+  // are the first such edge at least two clk edges after tx_enable changes.
+  longint mod_rise = 0;
+
+  always @(negedge clk) if (mod_clk) mod_rise = cycle;
+
+  function automatic bit mod_rising(input longint at_cycle);
+    return (at_cycle - mod_rise) % 2 == 0;
+  endfunction
+
+  function automatic longint link_edge(input longint change_cycle);
+    return mod_rising(change_cycle + 2) ? change_cycle + 2 : change_cycle + 3;
+  endfunction
+
+  function automatic longint edge_ps(input longint at_cycle);
+    longint period_ps;
+    period_ps = longint'(period_ns * 1000.0);
+    return 1 + period_ps / 2 + (at_cycle - 1) * period_ps;
+  endfunction
+
   // CHECKS
   function automatic void fail(input string text);
     errors++;
@@ -564,6 +585,13 @@
     check(cycle < first_slot, "sequencer armed too late for its start time");
   endtask
 
+  // Arms the sequencer so that slot 0 begins in the given cycle.
+  task automatic start_sequencer_at(input longint first_slot);
+    reg_write(SEQ_START, 64'(time_of(first_slot) - 2));
+    reg_write(SEQ_CTRL, RUN);
+    check(cycle < first_slot, "sequencer armed too late for its start time");
+  endtask
+
   // SEARCH CASES
   logic [31:0] case_sums [0:1023];
   logic [31:0] case_expect [0:15];
@@ -837,6 +865,35 @@
     check_sample_port(what);
   endtask
 
+  // BOARD RESET IN THE TAIL
+  // The reset falls one cycle after the link first shows the tail, half a cycle before
+  // mod_tx_en would fall by itself.
+  task automatic check_reset_in_tail();
+    bit [63:0] frame[$];
+    longint first_slot;
+    frame = {entry(TRANSMIT | DATA_OFF, 0, 0, 2, 0, 0, 0, 1), entry(LAST, 0, 0, 0, 0, 0, 0, 1)};
+    load_frame(frame);
+    modulator.chips = code_chips(2);
+    modulator.expect_data_off = 1;
+    start_sequencer(first_slot);
+    wait_until(first_slot + PERIOD_CYCLES - 40);
+    wait (modulator.tail_pending || cycle > first_slot + PERIOD_CYCLES + 40);
+    check(modulator.tail_pending && mod_tx_en === 1'b1 && mod_valid === 1'b0,
+          $sformatf("no tail after the transmission (mod_tx_en %b, mod_valid %b)", mod_tx_en, mod_valid));
+    #1;
+    rst_n = 1'b0;
+    #0.5;
+    check(mod_tx_en === 1'b0 && mod_valid === 1'b0 && mod_sym === 8'h00,
+          $sformatf("board reset in the tail: mod_tx_en %b, mod_valid %b, mod_sym 0x%02x, not cleared at once",
+                    mod_tx_en, mod_valid, mod_sym));
+    #(CORE_RESET_NS - 0.5);
+    host.flush();
+    release_core();
+    wait_cycles(40);
+    check_reset_state("after a board reset in the tail");
+    modulator.expect_data_off = 0;
+  endtask
+
   task automatic test_resets();
     logic [4095:0] captured;
     longint first_slot;
@@ -953,6 +1010,7 @@
                  $sformatf("ID after a %s reset %0d cycles into a BIST request", test_reset ? "test" : "core",
                            offset / 2));
     end
+    check_reset_in_tail();
     check_latency("at the end");
   endtask
 
@@ -1377,6 +1435,148 @@
     wait_cycles(100);
   endtask
 
+  // ENDS OF A TRANSMISSION
+  task automatic check_link_ends();
+    bit [63:0] frame[$];
+    byte unsigned bytes[$];
+    byte unsigned more[$];
+    byte unsigned answer[$];
+    bit found;
+    longint first_slot;
+    longint fall;
+    int tails;
+    int restarts;
+    int transmissions;
+
+    // restart at a slot boundary, then an end
+    frame = {entry(TRANSMIT | DATA_OFF, 0, 0, 1, 0, 0, 0, 1), entry(TRANSMIT | DATA_OFF, 0, 0, 2, 0, 0, 0, 1),
+             entry(LAST, 0, 0, 0, 0, 0, 0, 1)};
+    load_frame(frame);
+    tails = modulator.tails;
+    restarts = modulator.restarts;
+    transmissions = modulator.transmissions;
+    modulator.chips = code_chips(1);
+    modulator.expect_data_off = 1;
+    start_sequencer(first_slot);
+    wait_until(first_slot + 100);
+    check(modulator.transmissions == transmissions + 1 && modulator.start_cycle == link_edge(first_slot),
+          $sformatf("first slot: T0 in cycle %0d, expected %0d", modulator.start_cycle, link_edge(first_slot)));
+    wait_until(first_slot + PERIOD_CYCLES + 6);
+    modulator.chips = code_chips(2);
+    wait_until(first_slot + PERIOD_CYCLES + 100);
+    check(modulator.restarts == restarts + 1 && modulator.tails == tails && modulator.transmissions == transmissions + 2,
+          $sformatf("new settings: %0d restarts and %0d tails, expected a restart without a tail",
+                    modulator.restarts - restarts, modulator.tails - tails));
+    check(modulator.start_cycle == link_edge(first_slot + PERIOD_CYCLES),
+          $sformatf("restart in cycle %0d, expected %0d", modulator.start_cycle,
+                    link_edge(first_slot + PERIOD_CYCLES)));
+    wait_until(first_slot + 2 * PERIOD_CYCLES + 100);
+    check(modulator.tails == tails + 1 && modulator.end_cycle == link_edge(first_slot + 2 * PERIOD_CYCLES)
+          && modulator.fall_cycle == modulator.end_cycle + 2,
+          $sformatf("end of the slot: T1 in cycle %0d (expected %0d), mod_tx_en falls in cycle %0d, %0d tails",
+                    modulator.end_cycle, link_edge(first_slot + 2 * PERIOD_CYCLES), modulator.fall_cycle,
+                    modulator.tails - tails));
+    reg_write(SEQ_CTRL, STOP);
+
+    // STOP and RUN back to back give the shortest gap in tx_enable that the host can make
+    frame = {entry(TRANSMIT | DATA_OFF, 0, 0, 3, 0, 0, 0, 2), entry(LAST, 0, 0, 0, 0, 0, 0, 1)};
+    load_frame(frame);
+    modulator.chips = code_chips(3);
+    start_sequencer(first_slot);
+    wait_until(first_slot + 600);
+    reg_write(SEQ_START, 64'h0);
+    tails = modulator.tails;
+    transmissions = modulator.transmissions;
+    host.write_bytes(SEQ_CTRL, STOP, bytes);
+    host.write_bytes(SEQ_CTRL, RUN, more);
+    foreach (more[i]) bytes.push_back(more[i]);
+    host.send(bytes);
+    for (int i = 0; i < 2; i++) begin
+      host.next_answer(answer, found);
+      check(found && answer.size() == 8 && answer[5] == 0, "STOP and RUN back to back: a write was not answered");
+    end
+    wait_cycles(200);
+    fall = modulator.fall_cycle;
+    check(modulator.tails == tails + 1 && fall == modulator.end_cycle + 2,
+          $sformatf("STOP: mod_tx_en fell in cycle %0d, T1 in cycle %0d, %0d tails", fall, modulator.end_cycle,
+                    modulator.tails - tails));
+    check(modulator.transmissions == transmissions + 1 && modulator.start_cycle > fall && modulator.symbols > 0,
+          $sformatf("RUN after STOP: %0d new transmissions, T0 %0d cycles after the fall",
+                    modulator.transmissions - transmissions, modulator.start_cycle - fall));
+    $display("shortest gap from the host: mod_tx_en low for %0d cycles", modulator.start_cycle - fall);
+    reg_write(SEQ_CTRL, STOP);
+    wait_cycles(100);
+    modulator.expect_data_off = 0;
+  endtask
+
+  // Sends a read whose last byte is taken at the first host_clk edge at or after the cycle.
+  task automatic timed_read(input bit [15:0] address, input longint last_edge, output bit [63:0] data,
+                            output longint taken_edge);
+    byte unsigned bytes[$];
+    byte unsigned frame[$];
+    bit found;
+    longint first_edge;
+    host.read_bytes(address, bytes);
+    first_edge = last_edge - 4 * (bytes.size() - 1);
+    while ((first_edge - host_rise) % 4 != 0) first_edge++;
+    wait_until(first_edge - 2);
+    taken_edge = first_edge + 4 * (bytes.size() - 1);
+    host.send(bytes);
+    host.next_answer(frame, found);
+    data = '0;
+    check(found && frame.size() == 16, $sformatf("no answer to the timed read of 0x%04x", address));
+    if (found && frame.size() == 16)
+      for (int i = 0; i < 8; i++) data = {data[55:0], frame[6 + i]};
+  endtask
+
+  // FRAMES BIT 32
+  // A read samples the bit a fixed number of cycles after its last byte. Reads that end at the
+  // same offset from T0 and from T1 must give opposite values, so the bit is high for exactly
+  // T1 - T0 cycles and leaves out the tail. The offset steps by two cycles across both edges.
+  localparam int RUNNING_STEPS = 8;
+
+  task automatic check_running_bit();
+    bit [63:0] frame[$];
+    bit [63:0] data;
+    longint first_slot;
+    longint start;
+    longint finish;
+    longint rise_taken;
+    longint fall_taken;
+    bit at_start;
+    int offset;
+    int high_at_start;
+
+    frame = {entry(TRANSMIT | DATA_OFF, 0, 0, 4, 0, 0, 0, 1), entry(LAST, 0, 0, 0, 0, 0, 0, 1)};
+    load_frame(frame);
+    modulator.chips = code_chips(4);
+    modulator.expect_data_off = 1;
+    high_at_start = 0;
+    for (int step = 0; step < RUNNING_STEPS; step++) begin
+      offset = 2 * step - 12 + int'((host_rise - mod_rise) % 2 != 0);
+      first_slot = cycle + 600;
+      while ((link_edge(first_slot) + offset - host_rise) % 4 != 0) first_slot++;
+      start = link_edge(first_slot);
+      finish = link_edge(first_slot + PERIOD_CYCLES);
+      start_sequencer_at(first_slot);
+      timed_read(FRAMES, start + offset, data, rise_taken);
+      at_start = data[32];
+      timed_read(FRAMES, finish + offset, data, fall_taken);
+      check(at_start != data[32] && rise_taken - start == fall_taken - finish,
+            $sformatf("FRAMES bit 32 reads %0d at T0 + %0d and %0d at T1 + %0d", at_start, rise_taken - start,
+                      data[32], fall_taken - finish));
+      check(modulator.start_cycle == start && modulator.end_cycle == finish,
+            $sformatf("T0 and T1 in cycles %0d and %0d, expected %0d and %0d", modulator.start_cycle,
+                      modulator.end_cycle, start, finish));
+      high_at_start += int'(at_start);
+      reg_write(SEQ_CTRL, STOP);
+    end
+    check(high_at_start > 0 && high_at_start < RUNNING_STEPS,
+          $sformatf("FRAMES bit 32 read high in %0d of %0d reads after T0, so the reads missed its edge",
+                    high_at_start, RUNNING_STEPS));
+    modulator.expect_data_off = 0;
+  endtask
+
   task automatic test_frames();
     bit [63:0] frame[$];
     bit [63:0] data;
@@ -1474,6 +1674,8 @@
     reg_expect(REFUSED_WRITES, 64'(refused), '1, "REFUSED_WRITES");
     reg_expect(QUEUE_0 + 2, queue_word(queue_level[2], 0, 0), '1, "queue behind DATA_OFF slots");
     modulator.expect_data_off = 0;
+    check_link_ends();
+    check_running_bit();
     check_latency("at the end");
   endtask
 
@@ -1792,9 +1994,15 @@
   // Watches the link pins from the fall of mod_tx_en through the run.
   task automatic watch_bist(input string what, input int cycles);
     longint fall;
+    int tails;
     fall = cycle;
+    tails = modulator.tails;
     while (mod_tx_en === 1'b1 && cycle - fall < 40000) @(negedge clk);
     check(mod_tx_en === 1'b0, $sformatf("%s: mod_tx_en still high", what));
+    wait_cycles(2);
+    check(modulator.tails == tails + 1 && modulator.fall_cycle == modulator.end_cycle + 2,
+          $sformatf("%s: mod_tx_en fell %0d cycles after mod_valid, expected 2", what,
+                    modulator.fall_cycle - modulator.end_cycle));
     modulator.hold_quiet = 1;
     host.hold_quiet = 1;
     wait_cycles(cycles / 2);
@@ -1879,6 +2087,7 @@
     check_after_bist("after the last run");
 
     check_hold_at_slot_start();
+    check_hold_in_tail();
   endtask
 
   // HOLD IN THE SLOT_START CYCLE
@@ -1948,6 +2157,68 @@
     end
   endtask
 
+  // HOLD INSIDE THE TAIL
+  // The request is timed as above so that hold rises in the cycle after T1, while mod_tx_en
+  // is still high without symbols. The tail must run its full period, and the hold must stop
+  // the sequencer before the frame repeats.
+  task automatic check_hold_in_tail();
+    logic [4095:0] captured;
+    bit [63:0] frame[$];
+    longint period_ps;
+    longint first_edge_ps;
+    longint tck_ps;
+    longint update_ps;
+    longint hold_cycle;
+    longint finish;
+    int tails;
+    int transmissions;
+
+    // the hold before restarted the time counter
+    align_time(64'h0000_3000_0000);
+    frame = {entry(TRANSMIT | DATA_OFF, 0, 0, 1, 0, 0, 0, 1), entry(LAST, 0, 0, 0, 0, 0, 0, 1)};
+    load_frame(frame);
+    modulator.chips = code_chips(1);
+    modulator.expect_data_off = 1;
+    tap_instruction(4'b1000);
+
+    period_ps = longint'(period_ns * 1000.0);
+    first_edge_ps = 1 + period_ps / 2;
+    tck_ps = longint'(tck_period_ns * 1000.0);
+    update_ps = now_ps() + 60_000_000;
+    update_ps = update_ps - (update_ps - 1) % tck_ps + tck_ps;
+    while ((update_ps - first_edge_ps) % period_ps < 1000 ||
+           (update_ps - first_edge_ps) % period_ps > period_ps - 1000 ||
+           !mod_rising(cycle_at(update_ps) + 2)) update_ps += tck_ps;
+    hold_cycle = cycle_at(update_ps) + 3;
+    finish = hold_cycle - 1;
+    start_sequencer_at(finish - 2 - PERIOD_CYCLES);
+    check(link_edge(finish - 2) == finish, "T1 of the hold in the tail is not on a rising edge of mod_clk");
+    check(now_ps() < update_ps - 8 * tck_ps, "sequencer armed too late for the BIST request in the tail");
+    tails = modulator.tails;
+    transmissions = modulator.transmissions;
+
+    #((update_ps - 6 * tck_ps - now_ps() + 500) / 1000.0);
+    fork
+      tap.shift_dr(1, 4096'(1), captured);
+      begin
+        #((update_ps + 12_000 - now_ps()) / 1000.0);
+        tap.trst_n = 1'b0;
+        #(TAP_RESET_NS);
+        tap.tms = 1'b1;
+        tap.trst_n = 1'b1;
+      end
+    join
+    wait_cycles(100);
+    tap.reset_to_idle();
+    check(modulator.tails == tails + 1 && modulator.end_cycle == finish && modulator.fall_cycle == finish + 2,
+          $sformatf("hold in cycle %0d: T1 in cycle %0d (expected %0d), mod_tx_en falls in cycle %0d, %0d tails",
+                    hold_cycle, modulator.end_cycle, finish, modulator.fall_cycle, modulator.tails - tails));
+    wait_until(finish + PERIOD_CYCLES + 200);
+    reg_expect(SEQ_STATUS, 64'h0, 64'h1, "sequencer after a hold in the tail");
+    check(mod_tx_en === 1'b0 && modulator.transmissions == transmissions + 1, "transmission after a hold in the tail");
+    modulator.expect_data_off = 0;
+  endtask
+
   // TEST ACCESS PORT
   localparam int BSR_LENGTH = 49;
 
@@ -1982,6 +2253,80 @@
   // boundary-scan bits of the output pads
   localparam logic [48:0] OUTPUT_CELLS = 49'h0_0000_001B_FFFF;
 
+  // BOUNDARY SCAN OF MOD_TX_EN
+  // A scan begun just after a rising edge of tck captures at the third rising edge after it.
+  // The slot is placed so that this edge falls inside the tail, at least 1 ns from the pin
+  // changes on either side.
+  localparam logic [48:0] LINK_PATTERN = 49'h0_0010_0000 | 49'(8'h5A) << 2 | 49'h2;
+
+  task automatic check_tail_boundary_scan();
+    logic [4095:0] captured;
+    bit [63:0] frame[$];
+    longint first_slot;
+    longint period_ps;
+    longint tck_ps;
+    longint capture_ps;
+    longint finish;
+    int tails;
+
+    frame = {entry(TRANSMIT | DATA_OFF, 0, 0, 1, 0, 0, 0, 1), entry(LAST, 0, 0, 0, 0, 0, 0, 100)};
+    load_frame(frame);
+    modulator.chips = code_chips(1);
+    modulator.expect_data_off = 1;
+    tap_instruction(4'b0010);
+
+    // SAMPLE inside the tail
+    period_ps = longint'(period_ns * 1000.0);
+    tck_ps = longint'(tck_period_ns * 1000.0);
+    capture_ps = now_ps() + 60_000_000;
+    capture_ps = capture_ps - (capture_ps - 1 - tck_ps / 2) % tck_ps + tck_ps;
+    forever begin
+      finish = cycle_at(capture_ps);
+      while (!mod_rising(finish) || edge_ps(finish) + period_ps / 2 + 1000 > capture_ps) finish--;
+      if (capture_ps < edge_ps(finish) + 5 * period_ps / 2 - 1000) break;
+      capture_ps += tck_ps;
+    end
+    start_sequencer_at(finish - 2 - PERIOD_CYCLES);
+    tails = modulator.tails;
+    check(now_ps() < capture_ps - 4 * tck_ps, "sequencer armed too late for the SAMPLE in the tail");
+    #((capture_ps - 3 * tck_ps - now_ps() + 500) / 1000.0);
+    tap.shift_dr(BSR_LENGTH, '0, captured);
+    check(captured[1:0] == 2'b01 && modulator.end_cycle == finish,
+          $sformatf("SAMPLE in the tail captured mod_tx_en %b and mod_valid %b, expected 1 and 0 (T1 in cycle %0d, expected %0d)",
+                    captured[0], captured[1], modulator.end_cycle, finish));
+    wait_until(finish + 8);
+    check(modulator.tails == tails + 1, "SAMPLE in the tail: no tail seen by the modulator");
+    reg_write(SEQ_CTRL, STOP);
+
+    // EXTEST during a transmission
+    start_sequencer(first_slot);
+    wait_until(first_slot + 200);
+    check(mod_tx_en === 1'b1 && mod_valid === 1'b1, "no transmission before EXTEST");
+    host.noise_on = 0;
+    host.boundary_scan = 1;
+    modulator.boundary_scan = 1;
+    tap.shift_dr(BSR_LENGTH, 4096'(LINK_PATTERN), captured);
+    tap_instruction(4'b0000);
+    check(mod_tx_en === 1'b0 && mod_valid === 1'b1 && mod_sym === 8'h5A,
+          $sformatf("EXTEST during a transmission drives mod_tx_en %b, mod_valid %b, mod_sym 0x%02x, preloaded 0, 1, 0x5A",
+                    mod_tx_en, mod_valid, mod_sym));
+    tap.shift_dr(BSR_LENGTH, 4096'(LINK_PATTERN ^ 49'h3), captured);
+    check(captured[1:0] == 2'b11, $sformatf("EXTEST captured mod_tx_en %b and mod_valid %b from a transmitting core",
+                                            captured[0], captured[1]));
+    check(mod_tx_en === 1'b1 && mod_valid === 1'b0,
+          $sformatf("EXTEST drives mod_tx_en %b and mod_valid %b, shifted 1 and 0", mod_tx_en, mod_valid));
+    wait_until(first_slot + PERIOD_CYCLES + 100);
+    check(mod_tx_en === 1'b1, "the end of the transmission reached mod_tx_en under EXTEST");
+    tap.reset_to_idle();
+    wait_cycles(8);
+    check(mod_tx_en === 1'b0 && mod_valid === 1'b0 && mod_sym === 8'h00, "core not back on the link after EXTEST");
+    host.boundary_scan = 0;
+    modulator.boundary_scan = 0;
+    host.noise_on = 1;
+    reg_write(SEQ_CTRL, STOP);
+    modulator.expect_data_off = 0;
+  endtask
+
   task automatic test_tap();
     logic [4095:0] captured;
     logic [48:0] pins;
@@ -2074,6 +2419,7 @@
     tap.capture_only(1'b0);
     check_idcode("after a Capture-DR straight to Update-DR");
     reg_expect(ID, 64'h4449564553540100, '1, "ID after the boundary scan");
+    check_tail_boundary_scan();
     check_test_mode_capture();
     check_latency("at the end");
   endtask
@@ -2466,7 +2812,7 @@
     run_step(STEP_FRAME, "", 0);
   endtask
 
-  `include "tb/bus_tests.svh"
+  `include "bus_tests.svh"
 
   // RUN
   // Each test runs in a process of its own, which the simulator builds as a separate
diff -ruN a/tb/mod_monitor.sv b/tb/mod_monitor.sv
--- a/tb/mod_monitor.sv	2026-12-25 10:01:38.432743456 +0000
+++ b/tb/mod_monitor.sv	2026-12-25 10:09:20.340078829 +0000
@@ -30,8 +30,14 @@
   int unsigned     symbols = 0;        // symbols of the running or last transmission
   bit              bits[$];            // data bit of each complete code period
   longint unsigned epoch_cycle[$];     // cycle in which each chip 0 is launched
-  longint unsigned start_cycle = 0;    // cycle of T0
-  longint unsigned end_cycle = 0;      // cycle of T1
+  longint unsigned start_cycle = 0;    // cycle that begins at T0
+  longint unsigned end_cycle = 0;      // cycle that begins at T1
+  longint unsigned fall_cycle = 0;     // cycle that begins at the edge where mod_tx_en falls
+  int unsigned     tails = 0;          // ends with mod_tx_en high one period after the symbols
+  int unsigned     restarts = 0;       // new T0 where mod_valid fell, mod_tx_en held
+  int unsigned     joined = 0;         // new T0 on the edge that ends a tail
+  bit              tail_pending = 0;   // mod_valid fell at the last edge with mod_tx_en high
+  bit              held_start = 0;     // the running start followed symbols without a gap
   longint unsigned valid_cycles = 0;   // edges with mod_valid high in the last transmission
   int unsigned     tx_en_in_hold = 0;
 
@@ -49,7 +55,7 @@
     $display("ERROR modulator link %0t: %s", $time, text);
   endtask
 
-  task automatic begin_transmission();
+  task automatic begin_transmission(input longint unsigned edge_cycle);
     running = 1;
     transmissions++;
     edges_to_first = 0;
@@ -58,7 +64,7 @@
     bits = {};
     epoch_cycle = {};
     valid_cycles = 0;
-    start_cycle = cycle;
+    start_cycle = edge_cycle;
   endtask
 
   // One symbol at a rising edge of mod_clk.
@@ -123,13 +129,26 @@
     seen_tx_en = mod_tx_en;
     seen_ok = 1;
 
+    // A board reset clears the pins at once and EXTEST takes them over, so the running
+    // transmission is dropped without its tail.
+    if (!rst_n || boundary_scan) begin
+      running = 0;
+      tail_pending = 0;
+    end
+
     // values that the modulator takes at the coming rising edge
     if (phase == 1 && rst_n && !boundary_scan) sample_edge();
   end
 
+  // The edge that launched the values seen now began the previous cycle.
   task automatic sample_edge();
+    longint unsigned edge_cycle;
+    edge_cycle = cycle - 1;
+
+    // IDLE
     if (!running && mod_tx_en === 1'b1) begin
-      begin_transmission();
+      begin_transmission(edge_cycle);
+      held_start = 0;
       if (mod_valid !== 1'b0) fail("mod_valid high at the start of a transmission");
       return;
     end
@@ -138,25 +157,67 @@
         fail("mod_valid or mod_sym set outside a transmission");
       return;
     end
+
+    // TAIL
+    // mod_tx_en still high one edge later is a restart at the edge where mod_valid fell, or a
+    // new T0 on the tail's own edge. The first symbol comes 16 or 17 edges after that fall.
+    if (tail_pending) begin
+      tail_pending = 0;
+      if (mod_valid !== 1'b0 || mod_sym !== 8'h00)
+        fail("mod_valid or mod_sym set one edge after the end of the symbols");
+      if (mod_tx_en !== 1'b1) begin
+        running = 0;
+        fall_cycle = edge_cycle;
+        tails++;
+        return;
+      end
+      begin_transmission(end_cycle);
+      held_start = 1;
+      edges_to_first = 1;
+      return;
+    end
+
     if (mod_tx_en !== 1'b1) begin
       running = 0;
-      end_cycle = cycle;
+      fall_cycle = edge_cycle;
+      if (first_seen) begin
+        end_cycle = edge_cycle;
+        fail($sformatf("mod_tx_en fell with mod_valid after %0d symbols, without its tail", symbols));
+      end else if (held_start) begin
+        fail($sformatf("mod_tx_en high for %0d mod_clk periods after the last symbol, expected 1",
+                       edges_to_first + 1));
+      end
       if (mod_valid !== 1'b0 || mod_sym !== 8'h00)
         fail("mod_valid or mod_sym still set at the end of a transmission");
       return;
     end
+
+    // START
     if (!first_seen) begin
       edges_to_first++;
       if (mod_valid === 1'b1) begin
         first_seen = 1;
-        if (edges_to_first != 16)
+        if (held_start && edges_to_first == 17) begin
+          joined++;
+          start_cycle = start_cycle + 2;
+        end else if (held_start && edges_to_first == 16) begin
+          restarts++;
+        end else if (held_start) begin
+          fail($sformatf("first symbol %0d mod_clk edges after mod_valid fell with mod_tx_en held, not 16 or 17",
+                         edges_to_first));
+        end else if (edges_to_first != 16) begin
           fail($sformatf("first symbol %0d mod_clk edges after mod_tx_en, not 16", edges_to_first));
+        end
       end else begin
         if (mod_sym !== 8'h00) fail("mod_sym set before the first symbol");
         return;
       end
+
+    // RUN
     end else if (mod_valid !== 1'b1) begin
-      fail($sformatf("mod_valid low inside a transmission after %0d symbols", symbols));
+      if (mod_sym !== 8'h00) fail("mod_sym set with mod_valid low inside a transmission");
+      end_cycle = edge_cycle;
+      tail_pending = 1;
       return;
     end
     valid_cycles++;
