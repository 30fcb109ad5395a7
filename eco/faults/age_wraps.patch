deliberate test bug: a cell's age wraps past 255 in place of holding there

--- a/build/eco/src/rtl/srstx_tracker.sv
+++ b/build/eco/src/rtl/srstx_tracker.sv
@@ -503,7 +503,7 @@
     always_ff @(posedge age_clk) begin
       if (commit_here) begin
         age_q <= commit_age;
-      end else if (age_q != 8'(AgeLimit)) begin
+      end else begin
         age_q <= age_q + 8'd1;
       end
     end
