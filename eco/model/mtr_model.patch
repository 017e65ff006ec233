--- a/model/mtr_model.py
+++ b/model/mtr_model.py
@@ -64,6 +64,8 @@
         self.viol = [0] * 6
         self.drop = 0
         self.overflow = 0
+        self.overflow_seen = False
+        self.clear_overflow = False
         self.lost_full = 0
         self.retire = 0
         self.hist = [[0] * 64 for _ in range(2)]
@@ -107,8 +109,18 @@
                 return Record(TIMEOUT, self.link_id, 1, 0, tag, entry.opcode, entry_age)
         return None
 
+    # a write to OVERFLOW_COUNT, applied in the next core cycle
+    def write_overflow_count(self):
+        self.clear_overflow = True
+
     # one core cycle; arrivals are the messages at the pins in this cycle
     def step(self, arrivals, time_now, ready, hold=False):
+        clear = self.clear_overflow
+        self.clear_overflow = False
+        if clear:
+            self.overflow = 0
+        overflow_before = self.overflow
+
         chosen = self.record_stage(self.stages[2])
         self.stages[2] = self.stages[1]
         self.stages[1] = self.stages[0]
@@ -171,6 +183,10 @@
         elif arrivals:
             assert self.waiting is None
             self.waiting = list(arrivals)
+
+        # LINK_STATUS bit 3: a clear and a loss in one cycle leave it set
+        lost = self.overflow != overflow_before
+        self.overflow_seen = lost or (self.overflow_seen and not clear)
         self.cycle += 1
 
     def record_stage(self, candidates):
