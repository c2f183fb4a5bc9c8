--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -150,6 +150,7 @@
 def test_result_packet_layout():
     assert model.result_packet(0xBEEF, 2, 3, True, 0x123) == 0x8BEEF22100000123
     assert model.status_packet(True, False, 0xFFFF, 2600) == 0x9800FFFF00000A28
+    assert model.status_packet(True, False, 0xFFDF, 2600, fault_seen=True) == 0x9A00FFDF00000A28
 
 
 def test_block_rules():
@@ -170,7 +171,67 @@
     unit.cand(model.pair_packet((0, 0, 0, 0)))
     # pair 1: rate 63 + 62 + 0 + 0 at lambda 256, SAD 2 * 256
     # pair 2: rate 63 + 63 at the same lambda
-    assert unit.results == [model.result_packet(0x1234, 1, 3, True, 512 + 125)]
+    assert unit.results == [model.result_packet(0x1234, 1, 3, False, 512 + 125)]
+
+
+def flag_unit(variants=()):
+    unit = model.MotionSearch(variants)
+    for table in range(2):
+        for address in range(64):
+            unit.cand(model.rate_packet(table, address, 0))
+    return unit
+
+
+def flag_block(unit, tag, pairs):
+    windows = [np.full((66, 72), 512), np.full((66, 72), 512)]
+    unit.load_tile(windows)
+    unit.load_source(np.full((16, 16), 510), np.full((16, 16), 1))
+    unit.cand(model.header_packet(tag, len(pairs), (0, 0, 0, 0)))
+    for pair in pairs:
+        unit.cand(model.pair_packet(pair))
+    return unit.results[-1]
+
+
+def test_out_of_range_flag():
+    # every in-range pair costs 2 * 256 at lambda 0
+    inside = (27, -24, -27, 24)
+    outside = [(28, 0, 0, 0), (0, 25, 0, 0), (0, 0, -28, 0), (0, 0, 0, -25)]
+    unit = flag_unit()
+    assert flag_block(unit, 1, [outside[i % 4] for i in range(16)]) == model.result_packet(1, 0, 16, True,
+                                                                                          model.MAX_COST)
+    assert flag_block(unit, 2, [outside[i % 4] for i in range(15)] + [inside]) == model.result_packet(2, 15, 16,
+                                                                                                      False, 512)
+    assert flag_block(unit, 3, [inside] + [outside[i % 4] for i in range(15)]) == model.result_packet(3, 0, 16,
+                                                                                                      False, 512)
+    assert flag_block(unit, 4, [inside]) == model.result_packet(4, 0, 1, False, 512)
+    assert flag_block(unit, 5, [outside[3]]) == model.result_packet(5, 0, 1, True, model.MAX_COST)
+    earlier = flag_unit(["range_flag_any"])
+    assert flag_block(earlier, 2, [outside[0], inside]) == model.result_packet(2, 1, 2, True, 512)
+
+# ----------------------------------------------------------------------
+# Memory test status
+# ----------------------------------------------------------------------
+
+
+def test_fault_seen():
+    unit = model.MotionSearch()
+    status = model.bist_packet(model.BIST_STATUS)
+    unit.cand(status)
+    unit.faults = {5}
+    unit.cand(model.bist_packet(model.BIST_START))
+    unit.cand(status)
+    unit.faults = set()
+    unit.cand(model.bist_packet(model.BIST_START))
+    unit.cand(status)
+    unit.reset()
+    unit.cand(status)
+    unit.cand(model.bist_packet(model.BIST_START))
+    unit.cand(status)
+    assert unit.statuses == [model.status_packet(False, False, 0, 0),
+                             model.status_packet(True, False, 0xFFDF, 0, fault_seen=True),
+                             model.status_packet(True, False, 0xFFFF, 0, fault_seen=True),
+                             model.status_packet(False, False, 0, 0),
+                             model.status_packet(True, False, 0xFFFF, 0)]
 
 
 if __name__ == "__main__":
