--- a/model/kgu_model.py
+++ b/model/kgu_model.py
@@ -124,6 +124,11 @@
     return key
 
 
+def parity(value):
+    """Parity bit of value: 1 when value has an odd number of ones."""
+    return bin(value).count("1") & 1
+
+
 def build_request(window, template, context, slot, generation, profile,
                   window_bytes=WINDOW_BYTES):
     """req_data for one lookup."""
@@ -134,6 +139,7 @@
     request |= (slot & 0x3) << 368
     request |= (generation & 0xF) << 370
     request |= (profile & 0x3F) << 374
+    request |= parity(request) << 380
     return request
 
 
--- a/model/test_kgu_model.py
+++ b/model/test_kgu_model.py
@@ -57,15 +57,42 @@
 def test_request_fields():
     window = kgu.build_window(beats_of(header(64)))
     template = identity_template()
-    request = kgu.build_request(window, template, context=0xA5, slot=2, generation=9, profile=33)
-    assert request & (2**320 - 1) == int.from_bytes(window[:40], "little")
-    assert kgu.bits(request, 320, 8) == 0x5A
-    assert kgu.bits(request, 328, 32) == 0x12345678
-    assert kgu.bits(request, 360, 8) == 0xA5
-    assert kgu.bits(request, 368, 2) == 2
-    assert kgu.bits(request, 370, 4) == 9
-    assert kgu.bits(request, 374, 6) == 33
-    assert request >> 380 == 0
+
+    # Contexts A5 and A4 give fields of even and odd parity
+    for context, parity in ((0xA5, 0), (0xA4, 1)):
+        request = kgu.build_request(window, template, context=context, slot=2, generation=9,
+                                    profile=33)
+        assert request & (2**320 - 1) == int.from_bytes(window[:40], "little")
+        assert kgu.bits(request, 320, 8) == 0x5A
+        assert kgu.bits(request, 328, 32) == 0x12345678
+        assert kgu.bits(request, 360, 8) == context
+        assert kgu.bits(request, 368, 2) == 2
+        assert kgu.bits(request, 370, 4) == 9
+        assert kgu.bits(request, 374, 6) == 33
+        assert kgu.bits(request, 380, 1) == parity
+        assert bin(request).count("1") % 2 == 0
+        assert request >> 381 == 0
+
+
+def test_request_parity_follows_one_bit_changes():
+    window = kgu.build_window(beats_of(header(64)))
+    flipped = bytes([window[0] ^ 0x01]) + window[1:]
+    template = identity_template()
+    fields = dict(context=0xA5, slot=2, generation=9, profile=33)
+    base = kgu.build_request(window, template, **fields)
+    others = [
+        kgu.build_request(flipped, template, **fields),
+        kgu.build_request(window, identity_template(lookup_type=0x5B), **fields),
+        kgu.build_request(window, identity_template(target=0x12345679), **fields),
+        kgu.build_request(window, template, **dict(fields, context=0xA4)),
+        kgu.build_request(window, template, **dict(fields, slot=3)),
+        kgu.build_request(window, template, **dict(fields, generation=8)),
+        kgu.build_request(window, template, **dict(fields, profile=32)),
+    ]
+    for request in others:
+        assert kgu.bits(request, 380, 1) != kgu.bits(base, 380, 1)
+        assert bin(request).count("1") % 2 == 0
+        assert request >> 381 == 0
 
 
 def test_template_words_hold_640_bits():
