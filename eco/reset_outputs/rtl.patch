diff --git a/rtl/amberjack_meq.sv b/rtl/amberjack_meq.sv
index 92b288f..99468e0 100644
--- a/rtl/amberjack_meq.sv
+++ b/rtl/amberjack_meq.sv
@@ -38,19 +38,34 @@ module amberjack_meq #(
   // resets
   logic reset;
   logic axi_reset;
+  logic core_out_of_reset;
+  logic axi_out_of_reset;
 
   meq_sync u_core_sync (
     .clk          (clk),
     .reset_n_async(rst_n),
-    .reset        (reset)
+    .reset        (reset),
+    .out_of_reset (core_out_of_reset)
   );
 
   meq_sync u_axi_sync (
     .clk          (aclk),
     .reset_n_async(aresetn),
-    .reset        (axi_reset)
+    .reset        (axi_reset),
+    .out_of_reset (axi_out_of_reset)
   );
 
+  // output valids
+  // Only the port copies are held low in reset. The register file and the AXI engine read the
+  // internal signals, so no register's next state depends on the gate.
+  logic symbol_valid;
+  logic write_response_valid;
+  logic read_response_valid;
+
+  assign sym_valid    = symbol_valid & core_out_of_reset;
+  assign s_axi_bvalid = write_response_valid & axi_out_of_reset;
+  assign s_axi_rvalid = read_response_valid & axi_out_of_reset;
+
   // register file outputs
   logic       freeze;
   logic [4:0] step;
@@ -284,7 +299,7 @@ module amberjack_meq #(
     .z_q         (z_q),
     .d_i         (d_i),
     .d_q         (d_q),
-    .sym_valid   (sym_valid),
+    .sym_valid   (symbol_valid),
     .sym_data    (sym_data)
   );
 
@@ -303,14 +318,14 @@ module amberjack_meq #(
     .s_axi_wvalid   (s_axi_wvalid),
     .s_axi_wready   (s_axi_wready),
     .s_axi_bresp    (s_axi_bresp),
-    .s_axi_bvalid   (s_axi_bvalid),
+    .s_axi_bvalid   (write_response_valid),
     .s_axi_bready   (s_axi_bready),
     .s_axi_araddr   (s_axi_araddr),
     .s_axi_arvalid  (s_axi_arvalid),
     .s_axi_arready  (s_axi_arready),
     .s_axi_rdata    (s_axi_rdata),
     .s_axi_rresp    (s_axi_rresp),
-    .s_axi_rvalid   (s_axi_rvalid),
+    .s_axi_rvalid   (read_response_valid),
     .s_axi_rready   (s_axi_rready),
     .ready          (ready),
     .running        (running),
@@ -330,7 +345,7 @@ module amberjack_meq #(
     .tap_done_fir   (tap_done_fir),
     .tap_done_lane  (tap_done_lane),
     .tap_done_data  (tap_done_data),
-    .symbol_pulse   (sym_valid),
+    .symbol_pulse   (symbol_valid),
     .missed_pulse   (missed_pulse),
     .overrun_pulse  (overrun_pulse)
   );
diff --git a/rtl/meq_sync.sv b/rtl/meq_sync.sv
index c1ca263..c2fc13c 100644
--- a/rtl/meq_sync.sv
+++ b/rtl/meq_sync.sv
@@ -1,7 +1,8 @@
 module meq_sync (
   input  logic clk,
   input  logic reset_n_async,
-  output logic reset
+  output logic reset,
+  output logic out_of_reset
 );
 
   logic [1:0] released;
@@ -21,4 +22,8 @@ module meq_sync (
     reset  <= settle;
   end
 
+  // Low from the asynchronous assertion until the last plain stage has released the logic. Port
+  // copies of outputs are gated with it, so that they are low in reset with or without a clock.
+  assign out_of_reset = released[1] & ~reset;
+
 endmodule
