--- a/model/motion_search_model.py
+++ b/model/motion_search_model.py
@@ -96,8 +96,9 @@
     return (RESULT << 60) | (tag << 44) | (best << 40) | ((pairs - 1) << 36) | (int(out_of_range) << 32) | cost
 
 
-def status_packet(done, running, passed, cycles):
-    return (STATUS << 60) | (int(done) << 59) | (int(running) << 58) | (passed << 32) | cycles
+def status_packet(done, running, passed, cycles, fault_seen=False):
+    return ((STATUS << 60) | (int(done) << 59) | (int(running) << 58) | (int(fault_seen) << 57) | (passed << 32)
+            | cycles)
 
 # ----------------------------------------------------------------------
 # Tile and source packing
@@ -372,6 +373,7 @@
         "range_narrow",      # limits one smaller than specified
         "range_wide",        # limits one larger, window addresses wrap
         "tie_latest",        # the latest pair wins a tie
+        "range_flag_any",    # out-of-range flag set by any pair out of range
         "bist_keeps_buffers",
         "bist_keeps_rates",
         "reset_keeps_lambda",
@@ -409,6 +411,7 @@
         self.pairs_since_close = 2
         self.bist_done = False
         self.pass_flags = 0
+        self.fault_seen = False
         if "reset_keeps_lambda" not in self.variants or not hasattr(self, "lambda_value"):
             self.lambda_value = 0
         if "reset_clears_rates" in self.variants:
@@ -488,7 +491,7 @@
                 self.statuses.append(self.status())
 
     def status(self, cycles=0):
-        return status_packet(self.bist_done, False, self.pass_flags, cycles)
+        return status_packet(self.bist_done, False, self.pass_flags, cycles, self.fault_seen)
 
     def _header(self, packet):
         if self.block is not None and "header_override" not in self.variants:
@@ -575,7 +578,10 @@
         for index, cost in enumerate(costs):
             if cost < costs[best] or (cost == costs[best] and "tie_latest" in self.variants):
                 best = index
-        out_of_range = any(not pair["legal"] for pair in block["pairs"])
+        if "range_flag_any" in self.variants:
+            out_of_range = any(not pair["legal"] for pair in block["pairs"])
+        else:
+            out_of_range = not any(pair["legal"] for pair in block["pairs"])
         return result_packet(block["tag"], best, block["count"], out_of_range, costs[best])
 
     def pair_costs(self):
@@ -600,3 +606,4 @@
             self.rate_tables = [[0] * RATE_ENTRIES for _ in range(2)]
         self.bist_done = True
         self.pass_flags = ((1 << MACROS) - 1) & ~sum(1 << macro for macro in self.faults)
+        self.fault_seen = self.fault_seen or bool(self.faults)
