deliberate test bug: the slot difference of the drift is taken modulo 2^16 again

--- a/build/eco/src/rtl/srstx_tracker.sv
+++ b/build/eco/src/rtl/srstx_tracker.sv
@@ -297,7 +297,7 @@
   // dividend 16 |dt| is at most 2^24 - 16, so a slot difference of 2^24 or
   // more gives a quotient of 0, as the divisor 2^24 - 1 does.
   assign delta_t = 21'(signed'(timing_q)) - 21'(signed'(history_data[19:0]));
-  assign delta_s = now_q - history_data[63:20];
+  assign delta_s = 44'(now_q[15:0] - history_data[35:20]);
 
   always_ff @(posedge clk) begin
     if ((state_q == Report) && (step_q == StepFilter)) begin
