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
@@ -100,6 +102,35 @@
   assign in_entry[LAST_BIT]                        = key_last;
   assign in_entry[EMPTY_BIT]                       = key_empty;
 
+  // The parity is formed once, on the way into the FIFO, so that the output
+  // register takes it like any other field. It is a tree of two-input XORs
+  // in bit order whose outputs are kept through synthesis, so that the
+  // layout's copy of the tree can be proved equal to it node by node.
+  localparam int PARITY_LEVELS = $clog2(FIELD_BITS);
+
+  logic [PARITY_LEVELS:0][FIELD_BITS-1:0] parity_tree;
+
+  assign parity_tree[0] = in_entry[FIELD_BITS-1:0];
+
+  for (genvar level = 0; level < PARITY_LEVELS; level++) begin : g_parity_level
+    localparam int WIDTH = (FIELD_BITS + (1 << level) - 1) >> level;
+
+    for (genvar node = 0; node < FIELD_BITS; node++) begin : g_node
+      if (2 * node + 1 < WIDTH) begin : g_pair
+        (* keep *) logic pair;
+
+        assign pair = parity_tree[level][2 * node] ^ parity_tree[level][2 * node + 1];
+        assign parity_tree[level + 1][node] = pair;
+      end else if (2 * node < WIDTH) begin : g_single
+        assign parity_tree[level + 1][node] = parity_tree[level][2 * node];
+      end else begin : g_unused
+        assign parity_tree[level + 1][node] = 1'b0;
+      end
+    end
+  end
+
+  assign in_entry[PARITY_BIT] = parity_tree[PARITY_LEVELS][0];
+
   // --------------------------------------------------------------------------
   // Request FIFO
   // --------------------------------------------------------------------------
@@ -246,6 +277,7 @@
   logic                  req_valid_q;
   logic                  req_held_q;
   logic [FIELD_BITS-1:0] req_fields_q;
+  logic                  req_parity_q;
   logic                  req_last_q;
 
   assign output_free = ~req_valid_q | req_ready;
@@ -301,12 +333,13 @@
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
