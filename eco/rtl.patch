diff --git a/rtl/pxe_regs.sv b/rtl/pxe_regs.sv
index 198fd68..6811943 100644
--- a/rtl/pxe_regs.sv
+++ b/rtl/pxe_regs.sv
@@ -508,12 +508,10 @@ module pxe_regs #(
     .gated_clk   (response_clk)
   );
 
-  always_ff @(posedge response_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      response_data <= 32'h0;
-    end else begin
-      response_data <= response_next;
-    end
+  // no core reset: the node may still see the acknowledge for two ring edges after a core reset
+  // begins, and then takes this word as the read's data
+  always_ff @(posedge response_clk) begin
+    response_data <= response_next;
   end
 
   pxe_clock_gate u_timestamp_gate (
