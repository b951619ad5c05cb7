deliberate test bug: inverts the request parity in the patched formatter, so that
req_data[380] gives odd parity over req_data[379:0] instead of even.

--- a/build/eco1/src/rtl/kgu_format.sv
+++ b/build/eco1/src/rtl/kgu_format.sv
@@ -129,7 +129,7 @@
     end
   end
 
-  assign in_entry[PARITY_BIT] = parity_tree[PARITY_LEVELS][0];
+  assign in_entry[PARITY_BIT] = ~parity_tree[PARITY_LEVELS][0];
 
   // --------------------------------------------------------------------------
   // Request FIFO
