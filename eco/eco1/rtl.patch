--- a/rtl/rly_framer.sv
+++ b/rtl/rly_framer.sv
@@ -11,6 +11,7 @@
   output logic [7:0]  mod_sym,
   output logic        mod_valid,
   output logic        mod_tx_en,
+  output logic        tx_running,         // T0 to T1, without the enable tail
   output logic        tx_epoch,
 
   // SLOT CONTROL
@@ -403,19 +404,27 @@
     end
   end
 
+  assign tx_running = mod_tx_en_q;
+
   // PIN REGISTERS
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
       mod_valid <= 1'b0;
       mod_tx_en <= 1'b0;
+      mod_tx_tail <= 2'b00;
     end else begin
       mod_sym <= mod_sym_q;
       mod_valid <= mod_valid_q;
-      mod_tx_en <= mod_tx_en_q;
+      mod_tx_en <= mod_tx_en_q | mod_tx_tail[0] | mod_tx_tail[1];
+      mod_tx_tail <= {mod_tx_tail[0], mod_tx_en_q};
     end
   end
 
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
+    .tx_running   (tx_running),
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
 
