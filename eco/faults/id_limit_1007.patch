deliberate test bug: the cell id limit is off by one, so a report of cell 1007 is dropped too

--- a/build/eco/src/rtl/srstx_meas.sv
+++ b/build/eco/src/rtl/srstx_meas.sv
@@ -96,7 +96,7 @@
   // Reports dropped like other types
   // RSRP -2048 is the searcher's code for a cell that it did not detect, and
   // no NR cell has an id above 1007.
-  assign report_usable = (port_rsrp_q != 12'h800) & (port_id_q < 10'd1008);
+  assign report_usable = (port_rsrp_q != 12'h800) & (port_id_q < 10'd1007);
 
   // Write side. The pointer is cleared by the echo of the read side's clear
   // rather than by meas_reset itself, so the read side already ignores the
