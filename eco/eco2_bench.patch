--- a/tb/galliwasp_kgu_tb.sv
+++ b/tb/galliwasp_kgu_tb.sv
@@ -40,6 +40,15 @@
   localparam int RELEASE_EDGES = 3;
   // Core cycles by which a packet that can retire shows its result
   localparam int RETIRE_BOUND = 40;
+  // Core cycles from the later of a timeout and the result ahead to the result
+  localparam int TIMEOUT_RESULT_BOUND = 16;
+  // The model takes a TIMEOUT of 0, which turns the timeout off, as this many cycles
+  localparam int TIMEOUT_OFF_CYCLES = 32'h4000_0000;
+  // A TIMEOUT data word takes effect in the core at the fifth core edge after its ring edge
+  // at the latest, and judges slots from two edges later
+  localparam int TIMEOUT_EFFECT_EDGES = 5 + 2;
+  // Period of the 15-bit cycle counter that gives the issue times
+  localparam int TIME_WRAP = 32768;
 
   localparam int SLOT_NONE      = 0;
   localparam int SLOT_WAITING   = 1;
@@ -593,16 +602,40 @@
     timeout_settle        = e + HANDOVER_CYCLES;
   endfunction
 
+  function automatic int timeout_cycles(input int value);
+    return (value == 0) ? TIMEOUT_OFF_CYCLES : value;
+  endfunction
+
+  function automatic string timeout_text(input int cycles);
+    if (cycles == TIMEOUT_OFF_CYCLES)
+      return "0 (off)";
+    return $sformatf("%0d", cycles);
+  endfunction
+
+  // Elapsed time of a slot as the design reads it, modulo the issue-time counter
+  function automatic longint elapsed(input longint e, input longint issue);
+    if (e < issue)
+      return e - issue;
+    return (e - issue) % TIME_WRAP;
+  endfunction
+
+  // Edge at which a slot reaches a timeout, counted from the last counter lap before edge e
+  function automatic longint timeout_edge(input longint issue, input longint e, input int timeout);
+    if (e <= issue)
+      return issue + timeout;
+    return e - elapsed(e, issue) + timeout;
+  endfunction
+
   function automatic int timeout_low(input longint e);
-    if (e <= timeout_settle && core_timeout_previous < core_timeout)
-      return core_timeout_previous;
-    return core_timeout;
+    if (e <= timeout_settle && timeout_cycles(core_timeout_previous) < timeout_cycles(core_timeout))
+      return timeout_cycles(core_timeout_previous);
+    return timeout_cycles(core_timeout);
   endfunction
 
   function automatic int timeout_high(input longint e);
-    if (e <= timeout_settle && core_timeout_previous > core_timeout)
-      return core_timeout_previous;
-    return core_timeout;
+    if (e <= timeout_settle && timeout_cycles(core_timeout_previous) > timeout_cycles(core_timeout))
+      return timeout_cycles(core_timeout_previous);
+    return timeout_cycles(core_timeout);
   endfunction
 
   // ==========================================================================
@@ -747,7 +780,7 @@
     for (int s = 0; s < 4; s++) begin
       case (slot_state[index][s])
         SLOT_WAITING: return 1'b0;
-        SLOT_PENDING: if (e - slot_issue_edge[index][s] < timeout_low(e)) return 1'b0;
+        SLOT_PENDING: if (elapsed(e, slot_issue_edge[index][s]) < timeout_low(e)) return 1'b0;
         default: ;
       endcase
     end
@@ -896,7 +929,7 @@
       int          previous_index;
       previous       = pending_packet[context_number][slot];
       previous_index = int'(previous % RECORDS);
-      if (e - slot_issue_edge[previous_index][slot] >= timeout_low(e))
+      if (elapsed(e, slot_issue_edge[previous_index][slot]) >= timeout_low(e))
         resolve_timed_out(previous, slot, e);
       else
         fail($sformatf("packet %0d slot %0d issued while packet %0d still waits for its response",
@@ -952,7 +985,7 @@
         if (slot_state[index][s] == SLOT_WAITING)
           return 1'b1;
         if (slot_state[index][s] == SLOT_PENDING &&
-            e - slot_issue_edge[index][s] < timeout_low(e))
+            elapsed(e, slot_issue_edge[index][s]) < timeout_low(e))
           return 1'b1;
       end
     end
@@ -998,7 +1031,7 @@
     slot_answer_edge[index][slot] = e;
 
     // Near and after the timeout either outcome is allowed, and retirement shows which
-    if (e - issue <= timeout_low(e) - TIMEOUT_MARGIN || head_impossible(number, e)) begin
+    if (elapsed(e, issue) <= timeout_low(e) - TIMEOUT_MARGIN || head_impossible(number, e)) begin
       slot_state[index][slot] = SLOT_ANSWERED;
       responses_taken = responses_taken + 1;
     end else begin
@@ -1037,9 +1070,10 @@
         continue;
       end
       if (slot_state[index][s] == SLOT_PENDING) begin
-        if (e - slot_issue_edge[index][s] <= timeout_low(e))
-          fail($sformatf("packet %0d retired %0d edges after its slot %0d request, before the timeout of %0d",
-                         number, e - slot_issue_edge[index][s], s, timeout_low(e)));
+        if (elapsed(e, slot_issue_edge[index][s]) <= timeout_low(e))
+          fail($sformatf("packet %0d retired %0d edges after its slot %0d request (%0d modulo the counter), before the timeout of %s",
+                         number, e - slot_issue_edge[index][s], s, elapsed(e, slot_issue_edge[index][s]),
+                         timeout_text(timeout_low(e))));
         resolve_timed_out(number, s, e);
       end
       answer_code = outcome_of(slot_status[index][s]);
@@ -1089,9 +1123,13 @@
     for (int s = 0; s < 4; s++) begin
       case (slot_state[index][s])
         SLOT_WAITING: return NEVER;
-        SLOT_PENDING:
-          if (slot_issue_edge[index][s] + timeout_high(e) > due)
-            due = slot_issue_edge[index][s] + timeout_high(e);
+        SLOT_PENDING: begin
+          if (timeout_edge(slot_issue_edge[index][s], e, timeout_high(e)) > due)
+            due = timeout_edge(slot_issue_edge[index][s], e, timeout_high(e));
+          // A slot already over a new TIMEOUT is judged once the value has reached the core
+          if (timeout_settle > due)
+            due = timeout_settle;
+        end
         SLOT_NONE: ;
         default:
           if (slot_answer_edge[index][s] > due)
@@ -2438,6 +2476,438 @@
     check_counters();
   endtask
 
+  // TIMEOUT of 0 and its neighbours
+  task automatic withhold(input int unsigned number, input logic [3:0] slots);
+    for (int s = 0; s < 4; s++)
+      if (slots[s])
+        plan(number, s, -1);
+  endtask
+
+  // The withheld response, at last, as a hit with a non-zero word
+  function automatic void release_response(input int unsigned number, input int slot);
+    schedule_response(edge_number + 1, {generation_of(number), 2'(slot), 8'(number % CONTEXTS),
+                                        2'b01, random64() | 64'h1});
+  endfunction
+
+  // Withheld slots must have timed out. The result must come within the bound after the last
+  // of the slot timeouts, the edge by which TIMEOUT has reached the core, the answers and the
+  // result ahead. The lower limit is checked at retirement.
+  function automatic void check_timed_out(input int unsigned number, input logic [3:0] withheld,
+                                          input int timeout, input longint in_effect);
+    int     index;
+    longint bound;
+    index = int'(number % RECORDS);
+    if (packet_result_edge[index] < 0) begin
+      fail($sformatf("packet %0d has not retired", number));
+      return;
+    end
+    bound = in_effect;
+    for (int s = 0; s < 4; s++) begin
+      if (withheld[s]) begin
+        if (slot_state[index][s] != SLOT_TIMED_OUT)
+          fail($sformatf("packet %0d slot %0d withheld but not timed out (state %0d)", number, s,
+                         slot_state[index][s]));
+        if (timeout_edge(slot_issue_edge[index][s], in_effect, timeout) > bound)
+          bound = timeout_edge(slot_issue_edge[index][s], in_effect, timeout);
+      end else if (slot_answer_edge[index][s] > bound) begin
+        bound = slot_answer_edge[index][s];
+      end
+    end
+    if (number > 0 && packet_result_edge[int'((number - 1) % RECORDS)] > bound)
+      bound = packet_result_edge[int'((number - 1) % RECORDS)];
+    bound = bound + TIMEOUT_RESULT_BOUND;
+    if (verbose)
+      note($sformatf("packet %0d with TIMEOUT %0d retired at edge %0d, bound %0d", number, timeout,
+                     packet_result_edge[index], bound));
+    if (packet_result_edge[index] > bound)
+      fail($sformatf("packet %0d with TIMEOUT %0d retired at edge %0d, bound %0d", number,
+                     timeout, packet_result_edge[index], bound));
+  endfunction
+
+  // Write of 0 as the four slots of a lone packet fall due, one edge apart from the second.
+  // The requests are placed from the phase of the ring clock, so that the TIMEOUT data word
+  // lands among the old time-outs. A slot that times out by edge W + 1 is judged with the old
+  // value and any later one stays PENDING until its response.
+  task automatic zero_while_due(input int timeout);
+    logic [31:0] values [$];
+    int unsigned number;
+    int          index;
+    int          lead [4];
+    int          ring_target;
+    int          must;
+    int          may;
+    int          counted;
+    int          counted_before;
+    longint      predicted;
+    longint      handover;
+    longint      fire;
+    longint      target;
+    number = packets_made;
+    index  = int'(number % RECORDS);
+    withhold(number, 4'b1111);
+    req_ready_force = 0;
+    push_header(0, random64(), 1, 0);
+    while (request_queue.size() < 4 || beat_queue.size() > 0)
+      @(core_sampled);
+    wait_cycles(20);
+
+    // Core edge at which a ring edge far enough ahead falls
+    @(ring_sampled);
+    ring_target = ring_edge_number + int'(real'(timeout + 60) * clock_period_ns / ring_period_ns) + 2;
+    predicted   = edge_number + longint'($floor(($realtime - core_edge_ns +
+                                                 real'(ring_target - ring_edge_number) * ring_period_ns) /
+                                                clock_period_ns));
+
+    // Old time-outs at predicted + 1, + 5, + 6 and + 7
+    lead = '{1, 5, 6, 7};
+    for (int s = 0; s < 4; s++) begin
+      target = predicted + lead[s] - timeout - 2;
+      if (edge_number >= target)
+        fail($sformatf("bench: slot %0d request due at edge %0d, now %0d", s, target, edge_number));
+      wait_past_edge(target - 2);
+      req_ready_force = 1;
+      @(core_sampled);
+      req_ready_force = 0;
+      if (slot_state[index][s] != SLOT_PENDING)
+        fail($sformatf("bench: packet %0d slot %0d request not taken at edge %0d", number, s, target));
+    end
+    counted_before = timeout_count;
+
+    // TIMEOUT data word at ring edge ring_target
+    while (ring_edge_number < ring_target - 2)
+      @(ring_sampled);
+    ring_write(REG_TIMEOUT, '{32'd0});
+    wait_ring_idle();
+    handover = last_handover_core_edge;
+    wait_past_edge(handover + timeout + 100);
+
+    // W is handover + 4 or + 5: slots that time out by handover + 5 must have, and none after
+    // handover + 6 may
+    must = 0;
+    may  = 0;
+    fire = -1;
+    for (int s = 0; s < 4; s++) begin
+      if (slot_issue_edge[index][s] + timeout + 2 > fire + 1)
+        fire = slot_issue_edge[index][s] + timeout + 2;
+      else
+        fire = fire + 1;
+      if (fire <= handover + 5)
+        must = must + 1;
+      if (fire <= handover + 6)
+        may = may + 1;
+      if (verbose)
+        note($sformatf("slot %0d issued at edge %0d, due at %0d under TIMEOUT %0d", s,
+                       slot_issue_edge[index][s], fire, timeout));
+    end
+    if (must < 1 || may > 3)
+      fail($sformatf("bench: TIMEOUT data word at edge %0d, predicted %0d, misses the due slots",
+                     handover, predicted));
+
+    // Every slot timed out, so the packet retired: the model has judged it with the old value
+    if (packets_retired > number) begin
+      fail($sformatf("packet %0d retired at edge %0d after a write of 0 at edge %0d, with %0d of its slots due from edge %0d",
+                     number, packet_result_edge[index], handover, 4 - may, handover + 7));
+      req_ready_force = -1;
+      wait_quiet(2000);
+      check_counters();
+      return;
+    end
+
+    ring_read(REG_TIMEOUT_COUNT, 1, values);
+    counted = (int'(values[0][15:0]) - counted_before) & 16'hffff;
+    note($sformatf("TIMEOUT %0d to 0 handed over at edge %0d: %0d slots timed out, %0d to %0d allowed",
+                   timeout, handover, counted, must, may));
+    if (counted < must || counted > may)
+      fail($sformatf("%0d slots of packet %0d timed out around a write of 0 at edge %0d, expected %0d to %0d",
+                     counted, number, handover, must, may));
+    for (int s = 0; s < counted && s < 4; s++)
+      resolve_timed_out(number, s, handover + 5);
+    check_counters();
+
+    // Responses to every slot: the timed-out ones are dropped, the rest written
+    for (int s = 0; s < 4; s++)
+      release_response(number, s);
+    req_ready_force = -1;
+    wait_quiet(2000);
+    for (int s = 0; s < 4; s++)
+      if (slot_state[index][s] != ((s < counted) ? SLOT_TIMED_OUT : SLOT_ANSWERED))
+        fail($sformatf("packet %0d slot %0d ends in state %0d after the write of 0", number, s,
+                       slot_state[index][s]));
+    check_counters();
+  endtask
+
+  task automatic test_timeout_off();
+    logic [31:0] values [$];
+    int unsigned number;
+    int unsigned first;
+    int          index;
+    int          timed_out;
+    int          expected;
+    int          counted;
+    int          accepted;
+    int          retired;
+    int          still;
+    int          waited;
+    longint      issue;
+    longint      released;
+    longint      in_effect;
+    int          timeout;
+    logic [3:0]  withheld [6];
+    start_run(2, 4'hf);
+    latency_min = 100;
+    latency_max = 100;
+
+    // Default TIMEOUT from reset
+    number = packets_made;
+    withhold(number, 4'b1010);
+    send_lone_packet(0, 1);
+    wait_quiet(5000);
+    check_timed_out(number, 4'b1010, TIMEOUT_DEFAULT, 0);
+    check_counters();
+
+    // TIMEOUT of 1, every slot withheld, then responses around the limit
+    set_timeout(1);
+    number = packets_made;
+    withhold(number, 4'b1111);
+    send_lone_packet(1, 2);
+    wait_quiet(2000);
+    check_timed_out(number, 4'b1111, 1, 0);
+    latency_min = 1;
+    latency_max = 40;
+    for (int i = 0; i < 24; i++)
+      push_header(i % 2, random64(), 1 + i % 3, 0);
+    wait_quiet(5000);
+    check_counters();
+
+    // TIMEOUT of 300, then 0 while the slots of the head fall due
+    set_timeout(300);
+    zero_while_due(300);
+
+    // TIMEOUT set to 0 while two slots wait, which they then do across a wrap of the
+    // issue-time counter. Slot 1 gets its response, slot 3 waits for a TIMEOUT of 1000.
+    set_timeout(TIMEOUT_DEFAULT);
+    latency_min = 100;
+    latency_max = 100;
+    number = packets_made;
+    index  = int'(number % RECORDS);
+    withhold(number, 4'b1010);
+    send_lone_packet(0, 3);
+    wait_cycles(300);
+    set_timeout(0);
+    ring_read(REG_TIMEOUT, 1, values);
+    check_counters();
+    counted = timeout_count;
+    issue   = slot_issue_edge[index][1];
+    wait_past_edge(issue + TIME_WRAP + 600);
+    if (packets_retired != number)
+      fail($sformatf("packet %0d retired while its slot 1 waits with TIMEOUT 0", number));
+    check_counters();
+    if (timeout_count != counted)
+      fail($sformatf("TIMEOUT_COUNT moved from %0d to %0d with TIMEOUT 0", counted, timeout_count));
+    note($sformatf("packet %0d slot 1 answered %0d cycles after its request", number,
+                   edge_number + 1 - issue));
+    release_response(number, 1);
+    wait_cycles(50);
+    if (slot_state[index][1] != SLOT_ANSWERED)
+      fail($sformatf("packet %0d slot 1 not written with its response (state %0d)", number,
+                     slot_state[index][1]));
+    if (packets_retired != number)
+      fail($sformatf("packet %0d retired while its slot 3 waits with TIMEOUT 0", number));
+
+    // Slot 3 has waited over 2^15 cycles, and its elapsed time modulo 2^15 is below the new
+    // value, so it times out only when that reaches 1000
+    timeout = 1000;
+    set_timeout(timeout);
+    in_effect = last_handover_core_edge + TIMEOUT_EFFECT_EDGES;
+    issue     = slot_issue_edge[index][3];
+    if (in_effect - issue < TIME_WRAP || elapsed(in_effect, issue) >= timeout - 100)
+      fail($sformatf("bench: packet %0d slot 3 has waited %0d cycles when TIMEOUT %0d arrives",
+                     number, in_effect - issue, timeout));
+    wait_quiet(3000);
+    check_timed_out(number, 4'b1000, timeout, in_effect);
+    note($sformatf("packet %0d slot 3: %0d cycles (%0d modulo 2^15) at TIMEOUT %0d, result at edge %0d, W + T + 5 is %0d",
+                   number, in_effect - issue, elapsed(in_effect, issue), timeout,
+                   packet_result_edge[index], in_effect - 2 + timeout + 5));
+    if (slot_state[index][1] != SLOT_ANSWERED)
+      fail($sformatf("packet %0d slot 1 not retired with its response (state %0d)", number,
+                     slot_state[index][1]));
+    check_counters();
+    set_timeout(0);
+
+    // Contexts fill behind a withheld response until intake stops
+    latency_min = 20;
+    latency_max = 200;
+    first = packets_made;
+    index = int'(first % RECORDS);
+    withhold(first, 4'b0100);
+    for (int i = 0; i < CONTEXTS + 44; i++)
+      push_header(i % 2, random64(), 1 + i % 2, 0);
+    still    = 0;
+    waited   = 0;
+    accepted = beats_accepted;
+    while (still < 200 && waited < 8000) begin
+      @(core_sampled);
+      waited = waited + 1;
+      if (beats_accepted == accepted && beat_presented)
+        still = still + 1;
+      else
+        still = 0;
+      accepted = beats_accepted;
+    end
+    if (still < 200)
+      fail($sformatf("intake never stopped behind packet %0d: %0d of %0d packets retired",
+                     first, packets_retired, packets_made));
+    if (packets_made - packets_retired < CONTEXTS)
+      fail($sformatf("intake stopped with %0d packets in flight, fewer than the contexts",
+                     packets_made - packets_retired));
+    note($sformatf("intake stopped with %0d packets in flight", packets_made - packets_retired));
+
+    // Held beyond the default TIMEOUT
+    accepted = beats_accepted;
+    retired  = packets_retired;
+    wait_cycles(3000);
+    if (beats_accepted != accepted || packets_retired != retired)
+      fail($sformatf("while packet %0d waits: %0d beats taken and %0d packets retired", first,
+                     beats_accepted - accepted, packets_retired - retired));
+
+    // Response, then every packet retires in order and intake resumes
+    released = edge_number + 1;
+    release_response(first, 2);
+    while (beats_accepted == accepted && edge_number < released + 4000)
+      @(core_sampled);
+    if (beats_accepted == accepted)
+      fail("intake did not resume after the withheld response");
+    else
+      note($sformatf("intake resumed %0d cycles after the withheld response",
+                     edge_number - released));
+    wait_quiet(20000);
+    if (slot_state[index][2] != SLOT_ANSWERED)
+      fail($sformatf("packet %0d slot 2 not retired with its response (state %0d)", first,
+                     slot_state[index][2]));
+    send_lone_packet(1, 1);
+    wait_quiet(2000);
+    check_counters();
+
+    // TIMEOUT from 0 to 300 with slots pending: packets first and first + 1 are over it when
+    // the value arrives, first + 3 and first + 4 are not, first + 5 is sent after it
+    timeout  = 300;
+    withheld = '{4'b0101, 4'b1111, 4'b0000, 4'b1000, 4'b0010, 4'b0001};
+    latency_min = 20;
+    latency_max = 20;
+    timed_out = slots_timed_out;
+    first = packets_made;
+    for (int k = 0; k < 6; k++)
+      withhold(first + k, withheld[k]);
+    push_header(0, random64(), 1, 0);
+    push_header(1, random64(), 2, 0);
+    push_header(0, random64(), 1, 0);
+    wait_cycles(2 * timeout);
+    if (packets_retired != first)
+      fail($sformatf("packet %0d retired with TIMEOUT 0", packets_retired));
+    push_header(1, random64(), 3, 0);
+    push_header(0, random64(), 1, 0);
+    while (request_queue.size() > 0 || beat_queue.size() > 0)
+      @(core_sampled);
+    set_timeout(timeout);
+    in_effect = last_handover_core_edge + TIMEOUT_EFFECT_EDGES;
+    for (int k = 0; k < 5; k++)
+      for (int s = 0; s < 4; s++)
+        if (withheld[k][s] &&
+            ((last_handover_core_edge - slot_issue_edge[int'((first + k) % RECORDS)][s] >= timeout) != (k < 2)))
+          fail($sformatf("bench: packet %0d slot %0d is on the wrong side of TIMEOUT when it arrives",
+                         first + k, s));
+    push_header(1, random64(), 1, 0);
+    wait_quiet(5000);
+    expected = 0;
+    for (int k = 0; k < 6; k++) begin
+      check_timed_out(first + k, withheld[k], timeout, in_effect);
+      expected = expected + $countones(withheld[k]);
+    end
+    note($sformatf("TIMEOUT %0d handed over at edge %0d: results of packets %0d to %0d at edges %0d %0d %0d %0d %0d %0d",
+                   timeout, last_handover_core_edge, first, first + 5,
+                   packet_result_edge[int'(first % RECORDS)],
+                   packet_result_edge[int'((first + 1) % RECORDS)],
+                   packet_result_edge[int'((first + 2) % RECORDS)],
+                   packet_result_edge[int'((first + 3) % RECORDS)],
+                   packet_result_edge[int'((first + 4) % RECORDS)],
+                   packet_result_edge[int'((first + 5) % RECORDS)]));
+    if (slots_timed_out - timed_out != expected)
+      fail($sformatf("%0d slots timed out after TIMEOUT left 0, expected %0d",
+                     slots_timed_out - timed_out, expected));
+    check_counters();
+
+    // Core reset alone in mid-traffic with TIMEOUT at 0, a tail beat and responses in the
+    // first cycle after it and a ring read right behind it
+    set_timeout(0);
+    active_profiles = '{0, 1};
+    latency_min     = 20;
+    latency_max     = 300;
+    withhold(packets_made + 20, 4'b0100);
+    traffic_on = 1'b1;
+    wait_cycles(600);
+    core_reset_pulse(10, 1'b1);
+    ring_read(REG_TIMEOUT, 1, values);
+    if (values[0] != 32'd0)
+      fail($sformatf("TIMEOUT reads %0d after a core reset, expected 0", values[0]));
+
+    // The timeout stays off: the first packet after the drain waits for its slot 2 beyond
+    // the default, while the contexts fill behind it
+    plan(0, 2, -1);
+    traffic_on = 1'b1;
+    waited     = 0;
+    while ((packets_made == 0 || slot_state[0][2] != SLOT_PENDING) && waited < 5000) begin
+      @(core_sampled);
+      waited = waited + 1;
+    end
+    if (waited >= 5000)
+      fail("packet 0 did not send its slot 2 after the core reset");
+    issue = slot_issue_edge[0][2];
+    wait_past_edge(issue + TIMEOUT_DEFAULT + 200);
+    traffic_on = 1'b0;
+    if (packets_retired != 0)
+      fail("packet 0 retired after the core reset while its slot 2 waits with TIMEOUT 0");
+    check_counters();
+    if (timeout_count != 0)
+      fail($sformatf("TIMEOUT_COUNT is %0d after the core reset with TIMEOUT 0", timeout_count));
+    note($sformatf("packet 0 after the core reset: slot 2 answered %0d cycles after its request, %0d packets in flight",
+                   edge_number + 1 - issue, packets_made - packets_retired));
+    release_response(0, 2);
+    wait_quiet(20000);
+    if (slot_state[0][2] != SLOT_ANSWERED)
+      fail($sformatf("packet 0 slot 2 not retired with its response (state %0d)", slot_state[0][2]));
+    check_counters();
+
+    // Ring reset alone in mid-traffic with TIMEOUT at 0: the default of 2048 holds from the
+    // edge at which the reset acts in the core, here for a head slot sent before it
+    first = packets_made + 10;
+    index = int'(first % RECORDS);
+    withhold(first, 4'b0001);
+    traffic_on = 1'b1;
+    waited     = 0;
+    while ((packets_made <= first || slot_state[index][0] != SLOT_PENDING) && waited < 5000) begin
+      @(core_sampled);
+      waited = waited + 1;
+    end
+    if (waited >= 5000)
+      fail($sformatf("packet %0d did not send its slot 0", first));
+    issue = slot_issue_edge[index][0];
+    wait_past_edge(issue + 400);
+    ring_reset_pulse(1'b0);
+    in_effect = ring_fall_core_edge + RELEASE_EDGES + 2;
+    ring_read(REG_TIMEOUT, 1, values);
+    if (values[0] != 32'(TIMEOUT_DEFAULT))
+      fail($sformatf("TIMEOUT reads %0d after a ring reset, expected %0d", values[0], TIMEOUT_DEFAULT));
+    if (packets_retired > first)
+      fail($sformatf("packet %0d retired before the ring reset with TIMEOUT 0", first));
+    wait_past_edge(issue + TIMEOUT_DEFAULT + 100);
+    stop_traffic();
+    wait_quiet(20000);
+    check_timed_out(first, 4'b0001, TIMEOUT_DEFAULT, in_effect);
+    note($sformatf("packet %0d slot 0 sent at edge %0d, ring reset acts at edge %0d, result at edge %0d",
+                   first, issue, in_effect - 2, packet_result_edge[index]));
+    check_counters();
+  endtask
+
   task automatic test_ring();
     logic [31:0]  values [$];
     logic [31:0]  words [$];
@@ -2798,6 +3268,9 @@
     limit_us = 40.0;
     if (test_name == "edges" && WINDOW_BYTES > 48)
       limit_us = limit_us + real'((WINDOW_BYTES - 48) * TEMPLATE_WORDS * 6) * ring_period_ns / 1000.0;
+    // test=timeout_off waits across a wrap of the issue-time counter, 27.3 us at 1.2 GHz
+    if (test_name == "timeout_off")
+      limit_us = 80.0;
     void'($value$plusargs("limit_us=%f", limit_us));
 
     error_count     = 0;
@@ -2987,6 +3460,7 @@
       "streams":      test_streams();
       "backpressure": test_backpressure();
       "timeouts":     test_timeouts();
+      "timeout_off":  test_timeout_off();
       "ring":         test_ring();
       "core_reset":   test_core_reset();
       "ring_reset":   test_ring_reset();
--- a/design.json
+++ b/design.json
@@ -56,6 +56,7 @@
       "+test=streams",
       "+test=backpressure",
       "+test=timeouts",
+      "+test=timeout_off",
       "+test=ring",
       "+test=core_reset",
       "+test=ring_reset",
