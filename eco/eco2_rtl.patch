--- a/rtl/kgu_join.sv
+++ b/rtl/kgu_join.sv
@@ -485,7 +485,9 @@
     end else begin
       now_q          <= now_q + 1'b1;
       timer_ready1_q <= words_valid_q & ~moving;
-      timer_ready2_q <= timer_ready1_q & words_valid_q & ~moving;
+      // A TIMEOUT of 0 turns the timeout off. Only the last stage before the
+      // decision is gated, so the compare keeps its logic.
+      timer_ready2_q <= timer_ready1_q & words_valid_q & ~moving & (timeout != '0);
       for (int s = 0; s < SLOTS; s++) begin
         expired_q[s] <= (elapsed_q[s] >= {1'b0, timeout});
       end
