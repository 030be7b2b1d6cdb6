--- a/rtl/rly_framer.sv
+++ b/rtl/rly_framer.sv
@@ -11,6 +11,7 @@
   output logic [7:0]  mod_sym,
   output logic        mod_valid,
   output logic        mod_tx_en,
+  output logic        mod_tx_en_q,        // T0 to T1, without the enable tail
   output logic        tx_epoch,
 
   // SLOT CONTROL
@@ -378,7 +379,6 @@
   // cycle, so a memory BIST hold changes them just after a mod_clk rising edge.
   logic [7:0] mod_sym_q;
   logic       mod_valid_q;
-  logic       mod_tx_en_q;
 
   always_ff @(posedge clk or negedge clk_rst_n) begin
     if (!clk_rst_n) begin
@@ -407,6 +407,10 @@
   // The pins are launched on the falling edge of clk, half a cycle after the edge on which
   // mod_clk rises, so that at the pads they change midway between mod_clk edges instead of
   // racing the clock. Only the boundary-scan mux may sit between these flops and the pads.
+  // mod_tx_en_q changes only at a rising edge of mod_clk, so its copies from the last two
+  // falling edges hold mod_tx_en high for one mod_clk period after it falls.
+  logic [1:0] mod_tx_tail;
+
   always_ff @(negedge clk or negedge clk_rst_n) begin
     if (!clk_rst_n) begin
       mod_sym <= 8'h00;
@@ -415,10 +419,16 @@
     end else begin
       mod_sym <= mod_sym_q;
       mod_valid <= mod_valid_q;
-      mod_tx_en <= mod_tx_en_q;
+      mod_tx_en <= mod_tx_en_q | mod_tx_tail[0] | mod_tx_tail[1];
     end
   end
 
+  // The tail copies have no reset. A board reset holds mod_tx_en_q at 0, so they are 0 from
+  // its second falling clk edge on, well inside the minimum reset length.
+  always_ff @(negedge clk) begin
+    mod_tx_tail <= {mod_tx_tail[0], mod_tx_en_q};
+  end
+
   // LINK TIMING AND FETCH DEADLINES
   // The board reset pin is part of every disable condition because the reset synchronizer
   // can start high in simulation and only clears at the first clk edge.
--- a/rtl/relay.sv
+++ b/rtl/relay.sv
@@ -288,6 +288,7 @@
 
   // FRAMER
   logic [6:0] amplitude;
+  logic       tx_running;
 
   rly_framer u_framer (
     .clk          (clk),
@@ -299,6 +300,7 @@
     .mod_sym      (mod_sym),
     .mod_valid    (mod_valid),
     .mod_tx_en    (mod_tx_en),
+    .mod_tx_en_q  (tx_running),
     .tx_epoch     (tx_epoch),
     .tx_enable    (tx_enable),
     .tx_code_sel  (tx_code_sel),
@@ -348,7 +350,7 @@
     end else if (reg_addr[3:0] == 4'h5) begin
       reg_value[15:0] = data_frames;
       reg_value[31:16] = idle_frames;
-      reg_value[32] = mod_tx_en;
+      reg_value[32] = tx_running;
     end
   end
 
