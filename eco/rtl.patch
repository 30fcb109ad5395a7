--- a/rtl/srstx_meas.sv
+++ b/rtl/srstx_meas.sv
@@ -33,6 +33,7 @@
   logic [19:0] port_timing_q;
   logic        port_ready_q;
   logic        push;
+  logic        report_usable;
   logic        meas_reset_core;
   logic        core_clear;
   logic [1:0]  core_clear_parts;
@@ -92,10 +93,15 @@
     end
   end
 
+  // Reports dropped like other types
+  // RSRP -2048 is the searcher's code for a cell that it did not detect, and
+  // no NR cell has an id above 1007.
+  assign report_usable = (port_rsrp_q != 12'h800) & (port_id_q < 10'd1008);
+
   // Write side. The pointer is cleared by the echo of the read side's clear
   // rather than by meas_reset itself, so the read side already ignores the
   // pointer when it jumps back to zero.
-  assign push = port_valid_q & port_ready_q & (port_type_q == 4'h1) & ~write_hold;
+  assign push = port_valid_q & port_ready_q & (port_type_q == 4'h1) & report_usable & ~write_hold;
 
   always_ff @(posedge clk_meas) begin
     if (core_clear_meas) begin
