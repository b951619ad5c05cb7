deliberate test bug: inverts the request parity in the patched formatter, so that
req_data[380] gives odd parity over req_data[379:0] instead of even.

--- a/build/eco1/src/rtl/kgu_format.sv
+++ b/build/eco1/src/rtl/kgu_format.sv
@@ -104,7 +104,7 @@
 
   // The parity is formed once, on the way into the FIFO, so that the output
   // register takes it like any other field.
-  assign in_entry[PARITY_BIT]                      = ^in_entry[FIELD_BITS-1:0];
+  assign in_entry[PARITY_BIT]                      = ~^in_entry[FIELD_BITS-1:0];
 
   // --------------------------------------------------------------------------
   // Request FIFO
