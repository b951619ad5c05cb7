--- a/tb/galliwasp_kgu_tb.sv
+++ b/tb/galliwasp_kgu_tb.sv
@@ -409,6 +409,8 @@
   logic   latency_checked;
   int     ring_words_checked;
   int     ring_reads_checked;
+  int     request_cycles;
+  int     parity_checked;
 
   // Throughput window
   int unsigned measure_from;
@@ -500,9 +502,25 @@
     request[369:368] = 2'(slot);
     request[373:370] = 4'((number / CONTEXTS) % 16);
     request[379:374] = profile;
+    request[380]     = ^request[379:0];
     return request;
   endfunction
 
+  // A key read from a template that was never written is unknown, and so is its parity bit.
+  // Parity is therefore checked only while req_data[379:0] is known.
+  function automatic void check_request_parity();
+    request_cycles = request_cycles + 1;
+    if (req_data[383:381] !== 3'b000)
+      fail($sformatf("req_data[383:381] is %b while req_valid, not zero", req_data[383:381]));
+    if ($isunknown(req_data[379:0]))
+      return;
+    parity_checked = parity_checked + 1;
+    if (^req_data[380:0] !== 1'b0)
+      fail($sformatf("request parity error: XOR of req_data[380:0] is %b with req_data[380] %b (context %0d slot %0d generation %0d profile %0d)",
+                     ^req_data[380:0], req_data[380], req_data[367:360], req_data[369:368],
+                     req_data[373:370], req_data[379:374]));
+  endfunction
+
   function automatic logic [1:0] outcome_of(input logic [1:0] controller_status);
     case (controller_status)
       2'b00:   return 2'b10;
@@ -862,7 +880,8 @@
         newest      = expected;
         newest_line = line;
       end
-      if (expected === req_data || (tag_only && expected[383:360] === req_data[383:360]))
+      if (expected === req_data ||
+          (tag_only && {expected[383:381], expected[379:360]} === {req_data[383:381], req_data[379:360]}))
         matched = 1'b1;
     end
     if (!matched)
@@ -1259,11 +1278,17 @@
     if (core_in_reset)
       reset_request_tag = req_data[373:360];
 
+    // Request parity holds in the edges before a mid-traffic reset acts as well. Before the
+    // power-up reset has acted the outputs are undefined, so those edges are skipped.
+    if (checking && req_valid === 1'b1 && !(in_grace && core_resets == 1))
+      check_request_parity();
+
     if (checking && !in_grace) begin
       if ($isunknown({hdr_ready, req_valid, res_valid}))
         fail($sformatf("unknown control output: hdr_ready %b req_valid %b res_valid %b",
                        hdr_ready, req_valid, res_valid));
-      if (req_valid === 1'b1 && $isunknown(unwritten_allowed ? req_data[383:360] : req_data))
+      if (req_valid === 1'b1 &&
+          $isunknown(unwritten_allowed ? {req_data[383:381], req_data[379:360]} : req_data))
         fail("req_data unknown while req_valid");
       if (res_valid === 1'b1 && $isunknown({res_data, res_status}))
         fail("res_data or res_status unknown while res_valid");
@@ -2744,6 +2769,9 @@
              requests_checked, responses_sent, responses_taken, responses_dropped,
              slots_timed_out, ring_words_checked, ring_reads_checked, core_resets,
              handovers_taken, handovers_ignored);
+    $display("parity checked on %0d request cycles of %0d", parity_checked, request_cycles);
+    if ((requests_checked > 0 || request_cycles > 0) && parity_checked == 0)
+      fail("requests were sent but none had its parity checked");
     if (error_count == 0)
       $display("BENCH PASS");
     else
@@ -2862,6 +2890,8 @@
     latency_checked    = 1'b0;
     ring_words_checked = 0;
     ring_reads_checked = 0;
+    request_cycles     = 0;
+    parity_checked     = 0;
     measure_from       = 32'hffff_ffff;
     measure_to         = 32'hffff_ffff;
     measure_start_edge = 0;
