--- a/rtl/kgu_format.sv
+++ b/rtl/kgu_format.sv
@@ -48,11 +48,13 @@
   // Entry layout
   // --------------------------------------------------------------------------
 
-  // Request fields below bit 380, then the last and empty flags
+  // Request fields below bit 380, then the last and empty flags and the
+  // fields' even parity
   localparam int FIELD_BITS = REQ_PROFILE_LSB + PROFILE_BITS;
   localparam int LAST_BIT   = FIELD_BITS;
   localparam int EMPTY_BIT  = FIELD_BITS + 1;
-  localparam int ENTRY_BITS = FIELD_BITS + 2;
+  localparam int PARITY_BIT = FIELD_BITS + 2;
+  localparam int ENTRY_BITS = FIELD_BITS + 3;
   localparam int INFO_BITS  = SLOTS + META_BITS;
   localparam int PTR_BITS   = $clog2(FIFO_DEPTH);
   localparam int PKT_BITS   = GEN_BITS + CONTEXT_BITS;
@@ -100,6 +102,10 @@
   assign in_entry[LAST_BIT]                        = key_last;
   assign in_entry[EMPTY_BIT]                       = key_empty;
 
+  // The parity is formed once, on the way into the FIFO, so that the output
+  // register takes it like any other field.
+  assign in_entry[PARITY_BIT]                      = ^in_entry[FIELD_BITS-1:0];
+
   // --------------------------------------------------------------------------
   // Request FIFO
   // --------------------------------------------------------------------------
@@ -246,6 +252,7 @@
   logic                  req_valid_q;
   logic                  req_held_q;
   logic [FIELD_BITS-1:0] req_fields_q;
+  logic                  req_parity_q;
   logic                  req_last_q;
 
   assign output_free = ~req_valid_q | req_ready;
@@ -301,12 +308,13 @@
   always_ff @(posedge clk) begin
     if (load) begin
       req_fields_q <= candidate[FIELD_BITS-1:0];
+      req_parity_q <= candidate[PARITY_BIT];
       req_last_q   <= candidate_last;
     end
   end
 
   assign req_valid = req_valid_q;
-  assign req_data  = {{(REQ_BITS - FIELD_BITS){1'b0}}, req_fields_q};
+  assign req_data  = {{(REQ_BITS - FIELD_BITS - 1){1'b0}}, req_parity_q, req_fields_q};
 
   logic [CONTEXT_BITS-1:0] req_context;
   logic [SLOT_BITS-1:0]    req_slot;
