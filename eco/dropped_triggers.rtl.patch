--- a/rtl/pse_sweep.sv
+++ b/rtl/pse_sweep.sv
@@ -128,7 +128,8 @@
       if (accept) begin
         sweep_count_q <= sweep_count_q + 1'b1;
       end
-      if (trigger & ~accept) begin
+      // saturates, so that a polled count never reads as a clean run (specification, Release 1.1)
+      if (trigger & ~accept & ~(&dropped_q)) begin
         dropped_q <= dropped_q + 1'b1;
       end
     end
