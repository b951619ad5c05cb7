--- a/model/kgu_model.py
+++ b/model/kgu_model.py
@@ -246,7 +246,8 @@
             head = self.live[0]
             for slot, issued in head.issued.items():
                 age = (time - 1 - issued) % (1 << TIME_BITS)
-                if slot not in head.outcomes and age >= self.timeout:
+                # A TIMEOUT of 0 turns the timeout off from release 1.3
+                if self.timeout and slot not in head.outcomes and age >= self.timeout:
                     head.outcomes[slot] = OUTCOME_FAILED
                     head.results[slot] = 0
                     self.timeout_count += 1
@@ -255,6 +256,11 @@
             self.live.pop(0)
             self.retired.append(self.merged_result(head))
 
+    def set_timeout(self, time, value):
+        """TIMEOUT in effect in the core from edge ``time``."""
+        self.advance(time)
+        self.timeout = value & 0x3FFF
+
     def response(self, time, word):
         """Response sampled at edge ``time``; returns True when it is written."""
         self.advance(time)
--- a/model/test_kgu_model.py
+++ b/model/test_kgu_model.py
@@ -191,6 +191,130 @@
     assert join.drop_count == 1
 
 
+@pytest.mark.parametrize("timeout", [1, kgu.TIMEOUT_DEFAULT])
+def test_non_zero_timeout_unchanged(timeout):
+    join = kgu.Join(timeout=timeout)
+    first = join.add_packet(meta=1, mask=0b0001)
+    second = join.add_packet(meta=2, mask=0b0001)
+    join.issue(first, 0, 10)
+    join.issue(second, 0, 11)
+    assert answer(join, first, 0, 10 + timeout, 0x1)
+    assert not answer(join, second, 0, 11 + timeout + 1, 0x2)
+    assert join.timeout_count == 1 and join.drop_count == 1
+    assert join.retired == [(1 | 0x1 << 64, 0b11), (2, 0b01)]
+
+
+def test_zero_timeout_never_times_out():
+    join = kgu.Join(timeout=0)
+    packet = join.add_packet(meta=5, mask=0b0101)
+    join.issue(packet, 0, 0)
+    join.issue(packet, 2, 3)
+
+    # Three laps of the cycle counter
+    late = 3 << kgu.TIME_BITS
+    for time in range(0, late, 1000):
+        join.advance(time)
+    assert join.timeout_count == 0 and join.retired == []
+
+    assert answer(join, packet, 0, late, 0x50)
+    assert answer(join, packet, 2, late + 1, 0x52)
+    join.advance(late + 2)
+    assert join.timeout_count == 0 and join.drop_count == 0
+    assert join.retired == [(5 | 0x50 << 64 | 0x52 << 192, 0b11_00_11)]
+
+
+def test_timeout_switched_on_reads_elapsed_modulo_counter():
+    join = kgu.Join(timeout=0)
+    packet = join.add_packet(meta=6, mask=0b0011)
+    join.issue(packet, 0, 0)
+    join.issue(packet, 1, 200)
+
+    # Waited 2^15 + 300 and 2^15 + 100 cycles, read as 300 and 100
+    write = (1 << kgu.TIME_BITS) + 300
+    join.set_timeout(write, 250)
+    assert packet.outcomes == {}
+    join.advance(write + 1)
+    assert packet.outcomes == {0: kgu.OUTCOME_FAILED}
+
+    join.advance(write + 150)
+    assert 1 not in packet.outcomes
+    join.advance(write + 151)
+    assert join.timeout_count == 2
+    assert join.retired == [(6, 0b01_01)]
+
+
+def test_timeout_switched_off_keeps_pending_slots():
+    join = kgu.Join(timeout=100)
+    packet = join.add_packet(meta=8, mask=0b0011)
+    join.issue(packet, 0, 0)
+    join.issue(packet, 1, 50)
+    join.advance(120)
+    assert packet.outcomes == {0: kgu.OUTCOME_FAILED}
+
+    join.set_timeout(130, 0)
+    join.advance(5000)
+    assert join.timeout_count == 1 and join.retired == []
+    assert answer(join, packet, 1, 5000, 0x81)
+    join.advance(5001)
+    assert join.retired == [(8 | 0x81 << 128, 0b11_01)]
+
+
+def test_queue_after_long_stop_judged_modulo_counter():
+    join = kgu.Join(timeout=0)
+    packets = [join.add_packet(meta=number, mask=0b0001) for number in range(3)]
+    for number, packet in enumerate(packets):
+        join.issue(packet, 0, 10 + 100 * number)
+
+    # Packet 0 has waited exactly 2^15 cycles when the timeout is turned on
+    write = (1 << kgu.TIME_BITS) + 10
+    for time in range(0, write, 1000):
+        join.advance(time)
+    join.set_timeout(write, 2048)
+    join.advance(write + 2048)
+    assert join.retired == []
+    join.advance(write + 2049)
+    assert len(join.retired) == 1
+
+    # The packets behind it waited longer than TIMEOUT but read below it
+    join.advance(write + 2148)
+    assert len(join.retired) == 1
+    join.advance(write + 2149)
+    assert len(join.retired) == 2
+    join.advance(write + 2248)
+    assert len(join.retired) == 2
+    join.advance(write + 2249)
+    assert join.timeout_count == 3 and len(join.retired) == 3
+
+
+def test_timeout_of_one_clears_queue_after_long_stop():
+    join = kgu.Join(timeout=0)
+    packets = [join.add_packet(meta=number, mask=0b1111) for number in range(kgu.CONTEXTS)]
+    for number, packet in enumerate(packets):
+        for slot in range(kgu.SLOTS):
+            join.issue(packet, slot, 10 + 4 * number + slot)
+
+    # Slot 2 of packet 100 (issued at 412) has waited exactly 2^16 cycles at the first judge
+    write = 412 + (2 << kgu.TIME_BITS)
+    for time in range(0, write, 1000):
+        join.advance(time)
+    join.set_timeout(write, 1)
+    join.advance(write + 1)
+    assert len(join.retired) == 100
+    assert set(packets[100].outcomes) == {0, 1, 3}
+    join.advance(write + 2)
+    assert len(join.retired) == kgu.CONTEXTS
+    assert join.timeout_count == kgu.CONTEXTS * kgu.SLOTS
+
+    # Working value after the queue has cleared
+    join.set_timeout(write + 10, kgu.TIMEOUT_DEFAULT)
+    late = join.add_packet(meta=7, mask=0b0001)
+    join.issue(late, 0, write + 20)
+    join.advance(write + 20 + kgu.TIMEOUT_DEFAULT)
+    assert late.outcomes == {}
+    join.advance(write + 21 + kgu.TIMEOUT_DEFAULT)
+    assert late.outcomes == {0: kgu.OUTCOME_FAILED}
+
+
 def test_slot_reused_only_after_capture():
     join = kgu.Join(timeout=10000)
     head = join.add_packet(meta=0, mask=0b0001)
@@ -300,7 +424,7 @@
     assert node.timeout == 300 and node.drain == 4096
 
 
-@pytest.mark.parametrize("value, expected", [(0xFFFFFFFF, 0x3FFF), (100, 100)])
+@pytest.mark.parametrize("value, expected", [(0xFFFFFFFF, 0x3FFF), (100, 100), (0x4000, 0)])
 def test_timeout_register_width(value, expected):
     node = kgu.RingNode()
     run_frame(node, [kgu.ring_header(0, False, 1, kgu.REG_TIMEOUT), value])
