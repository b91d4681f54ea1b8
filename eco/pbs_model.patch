diff --git a/model/pbs_model.py b/model/pbs_model.py
index 1c54cd62ed5cdaee0395b06a0c7cc6f3b01ac6f8..456ff7c045494c385d776ea59800f269aa36e33c 100644
--- a/model/pbs_model.py
+++ b/model/pbs_model.py
@@ -467,5 +467,58 @@
 
 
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
+def dispatch_choice(lanes, head, next_seq, eco=True):
+    """Lane that takes the next record, None for a hold. Each lane is
+    (held, oldest, outstanding bytes); head is the merge head."""
+    window = (next_seq - head) % SEQ_NUMBERS
+    if window >= (ECO_WINDOW if eco else RELEASED_WINDOW):
+        return None
+    choice = None
+    for index, (held, oldest, outstanding) in enumerate(lanes):
+        if held == 2:
+            continue
+        # An empty lane keeps a stale oldest number, which the rule ignores
+        if eco and held and (oldest - head) % SEQ_NUMBERS >= ECO_LEAD:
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
+    print("dispatch rule self test passed")
+
+
 if __name__ == "__main__":
     self_test()
+    dispatch_self_test()
     sys.exit(0)
