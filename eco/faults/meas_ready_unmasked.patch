deliberate test bug: meas_ready is its register alone, so a report is taken at the edge after a reset reaches the measurement side

--- a/build/eco/src/rtl/srstx_meas.sv
+++ b/build/eco/src/rtl/srstx_meas.sv
@@ -159,7 +159,7 @@
     end
   end
 
-  assign meas_ready = ready_q & ~write_hold;
+  assign meas_ready = ready_q;
 
   // Read side
   srstx_sync #(.WIDTH(4)) u_write_pointer_sync (
