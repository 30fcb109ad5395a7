deliberate test bug: cmd_ready is its register alone, so a word is taken at the edge after the core logic enters reset

--- a/build/eco/src/rtl/srstx_cmd.sv
+++ b/build/eco/src/rtl/srstx_cmd.sv
@@ -195,7 +195,7 @@
     end
   end
 
-  assign cmd_ready = ready_q & ~reset;
+  assign cmd_ready = ready_q;
 
   // Parser state
   always_ff @(posedge clk) begin
