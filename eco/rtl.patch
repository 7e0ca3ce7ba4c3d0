--- a/rtl/atp.sv
+++ b/rtl/atp.sv
@@ -55,6 +55,7 @@
 
   // configuration
   logic enable;
+  logic prefetch_off;
   logic [7:0] dma_credits;
   logic flush_req;
   logic flush_busy;
@@ -296,6 +297,7 @@
   atp_predictor u_predictor (
     .clk(clk),
     .rst(rst),
+    .prefetch_off(prefetch_off),
     .s1_msg(s1.msg),
     .read_predict(read_predict),
     .s2(s2),
@@ -506,6 +508,7 @@
     .clk(clk),
     .rst(rst),
     .enable(enable),
+    .prefetch_off(prefetch_off),
     .dma_credits(dma_credits),
     .flush_req(flush_req),
     .flush_busy(flush_busy),
--- a/rtl/atp_predictor.sv
+++ b/rtl/atp_predictor.sv
@@ -8,6 +8,7 @@
 (
   input  logic clk,
   input  logic rst,
+  input  logic prefetch_off,
   // S1
   input  logic [MSG_W-1:0] s1_msg,
   input  predict_t read_predict,
@@ -96,7 +97,8 @@
     end
     packet_page3 <= packet_page;
     last_page3 <= last_page;
-    packet_below3 <= packet_page < last_page;
+    // Prefetch disable clears the advance enable ahead of the update loop, so the loop is untouched.
+    packet_below3 <= (packet_page < last_page) && !prefetch_off;
     base_page3 <= s2.hint ? {9'b0, s2.base[VA_W-1:21]} : s2.base[VA_W-1:12];
   end
 
--- a/rtl/atp_regs.sv
+++ b/rtl/atp_regs.sv
@@ -24,6 +24,7 @@
   input  logic clk,
   input  logic rst,
   output logic enable,
+  output logic prefetch_off,
   output logic [7:0] dma_credits,
   output logic flush_req,
   input  logic flush_busy,
@@ -120,6 +121,7 @@
 
   // cfg-domain registers
   logic enable_q;
+  logic prefetch_off_q;
   logic [7:0] credits_q;
   logic [31:0] local_rdata;
 
@@ -128,7 +130,7 @@
     if (in_map) begin
       case (word)
         WORD_ID: local_rdata = ID_VALUE;
-        WORD_CONTROL: local_rdata = {30'd0, rate_q, enable_q};
+        WORD_CONTROL: local_rdata = {29'd0, prefetch_off_q, rate_q, enable_q};
         WORD_STATUS: local_rdata = {28'd0, core_in_reset, cfg_flush_busy & !core_in_reset, cfg_active_rate, cfg_idle & !core_in_reset};
         WORD_CREDITS: local_rdata = {24'd0, credits_q};
         default: local_rdata = '0;
@@ -153,6 +155,7 @@
       cfg_rdata <= '0;
       core_req_q <= 1'b0;
       enable_q <= 1'b1;
+      prefetch_off_q <= 1'b0;
       credits_q <= CREDITS_RESET;
       rate_write <= 1'b0;
     end else begin
@@ -173,6 +176,7 @@
         cfg_rdata <= cfg_write ? '0 : local_rdata;
         if (cfg_write && in_map && word == WORD_CONTROL) begin
           enable_q <= cfg_wdata[0];
+          prefetch_off_q <= cfg_wdata[2];
           rate_write <= !core_in_reset;
         end
         if (cfg_write && in_map && word == WORD_CREDITS) begin
@@ -300,6 +304,12 @@
     .q(enable)
   );
 
+  atp_sync u_prefetch_off_sync (
+    .clk(clk),
+    .d(prefetch_off_q),
+    .q(prefetch_off)
+  );
+
   atp_sync #(.WIDTH(8)) u_credits_sync (
     .clk(clk),
     .d(credits_q),
