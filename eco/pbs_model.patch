diff --git a/model/pbs_model.py b/model/pbs_model.py
index 1c54cd62ed5cdaee0395b06a0c7cc6f3b01ac6f8..33b9b22027a5c3938c3edee062e2cab77b9eaa77 100644
--- a/model/pbs_model.py
+++ b/model/pbs_model.py
@@ -467,5 +467,69 @@
 
 
+# ----------------------------------------------------------------------------
+# Dispatch rule
+# ----------------------------------------------------------------------------
+
+SEQ_NUMBERS = 32
+RELEASED_WINDOW = 16
+ECO_WINDOW = 14
+ECO_LEAD = 8
+
+
+def dispatch_far(held, oldest, head):
+    # An empty lane keeps a stale oldest number, which the rule ignores
+    return held > 0 and (oldest - head) % SEQ_NUMBERS >= ECO_LEAD
+
+
+def dispatch_choice(lanes, head, next_seq, eco=True):
+    """Lane that takes the next record, None for a hold. Each lane is
+    (held, oldest, outstanding bytes); head is the merge head of the same
+    cycle, which both the window and the far test read."""
+    window = (next_seq - head) % SEQ_NUMBERS
+    if window >= (ECO_WINDOW if eco else RELEASED_WINDOW):
+        return None
+    choice = None
+    for index, (held, oldest, outstanding) in enumerate(lanes):
+        if held == 2:
+            continue
+        if eco and dispatch_far(held, oldest, head):
+            continue
+        if choice is None or outstanding < lanes[choice][2]:
+            choice = index
+    return choice
+
+
+def dispatch_self_test():
+    empty = (0, 0, 0)
+    # Lead 7 stays eligible, lead 8 does not, also across the wrap
+    assert dispatch_choice([(1, 10, 2), (1, 4, 100)], 3, 12) == 0
+    assert dispatch_choice([(1, 11, 2), (1, 4, 100)], 3, 12) == 1
+    assert dispatch_choice([(1, 11, 2), (1, 4, 100)], 3, 12, eco=False) == 0
+    assert dispatch_choice([(1, 2, 2), (1, 28, 100)], 27, 4) == 0
+    assert dispatch_choice([(1, 3, 2), (1, 28, 100)], 27, 4) == 1
+    # Window of 13, 14 and 15 records
+    assert dispatch_choice([empty], 3, 16) == 0
+    assert dispatch_choice([empty], 3, 17) is None
+    assert dispatch_choice([empty], 3, 17, eco=False) == 0
+    assert dispatch_choice([empty], 3, 18, eco=False) == 0
+    assert dispatch_choice([empty], 3, 19, eco=False) is None
+    # A stale oldest number far from the head leaves the lane eligible
+    assert dispatch_choice([(2, 5, 9), (0, 30, 0)], 3, 9) == 1
+    # Every lane out, then the head moves by one
+    lanes = [(2, 4, 100), (1, 11, 70), (1, 12, 80), (1, 13, 90)]
+    assert dispatch_choice(lanes, 3, 14) is None
+    assert dispatch_choice(lanes, 3, 14, eco=False) == 1
+    assert dispatch_choice(lanes, 4, 14) == 1
+    # The move lets a lane in at once, also across the wrap
+    assert dispatch_choice([(1, 11, 2), (1, 4, 100)], 3, 12) == 1
+    assert dispatch_choice([(1, 11, 2), (1, 4, 100)], 4, 12) == 0
+    assert dispatch_choice([(1, 3, 2), (1, 28, 100)], 27, 4) == 1
+    assert dispatch_choice([(1, 3, 2), (1, 28, 100)], 28, 4) == 0
+    assert dispatch_choice([empty], 4, 17) == 0
+    print("dispatch rule self test passed")
+
+
 if __name__ == "__main__":
     self_test()
+    dispatch_self_test()
     sys.exit(0)
