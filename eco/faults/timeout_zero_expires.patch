deliberate test bug: drops the TIMEOUT != 0 term from the last timer stage of the patched join
unit, so that a TIMEOUT of 0 again times out every pending slot of the head at once.

--- a/build/eco2/src/rtl/kgu_join.sv
+++ b/build/eco2/src/rtl/kgu_join.sv
@@ -487,7 +487,7 @@
       timer_ready1_q <= words_valid_q & ~moving;
       // A TIMEOUT of 0 turns the timeout off. Only the last stage before the
       // decision is gated, so the compare keeps its logic.
-      timer_ready2_q <= timer_ready1_q & words_valid_q & ~moving & (timeout != '0);
+      timer_ready2_q <= timer_ready1_q & words_valid_q & ~moving;
       for (int s = 0; s < SLOTS; s++) begin
         expired_q[s] <= (elapsed_q[s] >= {1'b0, timeout});
       end
