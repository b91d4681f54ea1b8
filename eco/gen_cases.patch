diff --git a/model/gen_cases.py b/model/gen_cases.py
index d45b1b2597eed32aabe04d5b89176be70a174ef3..a821fa6d75f0dced59419f9be583169423a70cd5 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -4,4 +4,5 @@
 # ============================================================================
 
+import copy
 import os
 import random
@@ -984,4 +985,269 @@
 
 
+# ----------------------------------------------------------------------------
+# Dispatch cases
+# ----------------------------------------------------------------------------
+
+STEP_OFFER = 1
+STEP_PULSE = 2
+STEP_FILL = 3
+STEP_FLOW = 4
+HOLD = 15
+STALL_TUPLES = 48
+
+
+def schema_dispatch():
+    schema = pm.Schema()
+    schema.entries[1] = pm.scalar(0)
+    return schema
+
+
+def dispatch_record(rng, size, tuples):
+    """Tuples for group 0 in a payload of exactly size bytes."""
+    head = b"".join(field_varint(1, rng.randrange(128)) for _ in range(tuples))
+    return record(head + pad_payload(rng, size - len(head)))
+
+
+class DispatchTrack:
+    """Dispatch state while tuple_ready is low. Each record has one tuple for
+    group 0, or a stall record more than that group queues for a lane, so
+    group 0 retires no record once its output path is full."""
+
+    # Records that pass into the held output path, records that group 0
+    # takes beyond the merge head, released records a lane keeps untaken.
+    # A record of length 0 is released whatever the lane keeps.
+    OUTPUT_RECORDS = 3
+    FETCH_AHEAD = 2
+    LANE_TOKENS = 4
+
+    def __init__(self, name, lanes=4, seed=21):
+        self.name = name
+        self.rng = random.Random(seed)
+        self.head = 0
+        self.next = 0
+        self.fetch = 0
+        self.limit = self.OUTPUT_RECORDS
+        self.held = [[] for _ in range(lanes)]
+        self.oldest = [0] * lanes
+        self.tokens = [[] for _ in range(lanes)]
+        self.waiting = []
+        self.transfers = []
+        self.steps = []
+
+    def lanes(self):
+        return [(len(held), self.oldest[index] % pm.SEQ_NUMBERS, sum(r[1] for r in held))
+                for index, held in enumerate(self.held)]
+
+    def choice(self):
+        return pm.dispatch_choice(self.lanes(), self.head % pm.SEQ_NUMBERS, self.next % pm.SEQ_NUMBERS)
+
+    def state(self):
+        return [(held, (oldest - self.head) % pm.SEQ_NUMBERS, size) for held, oldest, size in self.lanes()]
+
+    def grant(self, lane, size, stall):
+        # The rule is never broken early: the present head is the one to meet
+        held, oldest, _ = self.lanes()[lane]
+        assert not pm.dispatch_far(held, oldest, self.head % pm.SEQ_NUMBERS), (self.name, lane, self.lanes())
+        self.held[lane].append((self.next, size, stall))
+        if len(self.held[lane]) == 1:
+            self.oldest[lane] = self.next
+        self.next += 1
+
+    def settle(self):
+        changed = True
+        while changed:
+            changed = False
+            for lane, held in enumerate(self.held):
+                if held and not held[0][2] and (len(self.tokens[lane]) < self.LANE_TOKENS or held[0][1] == 0):
+                    self.tokens[lane].append(held.pop(0)[0])
+                    if held:
+                        self.oldest[lane] = held[0][0]
+                    changed = True
+            for tokens in self.tokens:
+                if tokens and tokens[0] == self.fetch and self.fetch < self.head + self.FETCH_AHEAD:
+                    tokens.pop(0)
+                    self.fetch += 1
+                    changed = True
+            while self.head < min(self.fetch, self.limit):
+                self.head += 1
+                changed = True
+
+    def dispatch_waiting(self):
+        """Waiting records after a move of the merge head, dispatched in the
+        cycle of the move under the new head."""
+        decision = None
+        while self.waiting and self.choice() is not None:
+            lane = self.choice()
+            if decision is None:
+                decision = lane
+            self.grant(lane, *self.waiting.pop(0))
+        return decision
+
+    def add(self, size, tuples):
+        self.transfers.append(Transfer(dispatch_record(self.rng, size, tuples), pause=True))
+
+    def step(self, op, decision, flow=0):
+        self.steps.append((op, decision, (self.next - self.head) % pm.SEQ_NUMBERS, self.state(), flow))
+
+    def offer(self, size=2, stall=False, expect="any", op=STEP_OFFER):
+        self.add(size, STALL_TUPLES if stall else min(size, 1))
+        decision = self.choice()
+        if expect != "any":
+            assert decision == expect, (self.name, len(self.steps), decision, self.lanes())
+        self.step(op, decision)
+        if decision is None or self.waiting:
+            self.waiting.append((size, stall))
+        else:
+            self.grant(decision, size, stall)
+        self.settle()
+
+    def fill(self):
+        self.offer(op=STEP_FILL)
+
+    def pulse(self, expect="any"):
+        """One output beat leaves and the merge head moves by one record.
+        Whether the lanes settle before or after the waiting record is
+        dispatched must not change the decision."""
+        before = copy.deepcopy(self.__dict__)
+        self.limit += 1
+        self.head = min(self.fetch, self.limit)
+        early = self.dispatch_waiting()
+        self.settle()
+        early_state = (self.lanes(), self.head, self.next)
+        self.__dict__.update(copy.deepcopy(before))
+        self.limit += 1
+        self.settle()
+        decision = self.dispatch_waiting()
+        self.settle()
+        assert decision == early, (self.name, early, decision)
+        assert early_state == (self.lanes(), self.head, self.next), self.name
+        if expect != "any":
+            assert decision == expect, (self.name, len(self.steps), decision)
+        self.steps.append((STEP_PULSE, decision, (before["next"] - before["head"]) % pm.SEQ_NUMBERS,
+                           [(len(h), (o - before["head"]) % pm.SEQ_NUMBERS, sum(r[1] for r in h))
+                            for h, o in zip(before["held"], before["oldest"])], 0))
+
+    def flow(self, count):
+        """Records with tuple_ready high, one at a time, then a full drain."""
+        assert not self.waiting
+        self.step(STEP_FLOW, None, count)
+        for _ in range(count):
+            self.add(2, 1)
+            self.head = self.next
+            self.grant(self.choice(), 2, False)
+            self.held = [[] for _ in self.held]
+        self.held = [[] for _ in self.held]
+        self.tokens = [[] for _ in self.tokens]
+        self.head = self.fetch = self.next
+        self.limit = self.head + self.OUTPUT_RECORDS
+
+    def write(self):
+        write_case(self.name, self.transfers, schema_dispatch(), seed=21)
+        with open(os.path.join(CASES, self.name + ".dispatch.hex"), "w") as out:
+            out.write(BANNER + "\n")
+            out.write("// flow[127:112], lanes from bit 16 in 24 bits each: bytes[19:7] lead[6:2] held[1:0]; "
+                      "check[15] in flight[12:8] decision[7:4] op[3:0]; line 0 is the count\n")
+            out.write("%032x\n" % len(self.steps))
+            for op, decision, flight, lanes, flow in self.steps:
+                word = op | ((HOLD if decision is None else decision) << 4) | (flight << 8) | (1 << 15)
+                word |= flow << 112
+                for index, (held, lead, size) in enumerate(lanes):
+                    word |= (held | (lead << 2) | (size << 7)) << (16 + 24 * index)
+                out.write("%032x\n" % word)
+
+
+def dispatch_ahead(name, flow):
+    """Lane 3 stalls with its oldest record 8 ahead of the merge head; the
+    head then moves by one and the lead of 7 makes it eligible again."""
+    track = DispatchTrack(name)
+    if flow:
+        track.flow(flow)
+    for _ in range(3):
+        track.fill()
+    track.offer(expect=0)
+    track.offer(100, stall=True, expect=0)
+    track.offer(110, stall=True, expect=1)
+    track.offer(120, stall=True, expect=2)
+    for _ in range(5):
+        track.offer(expect=3)
+    track.offer(expect=0)
+    track.pulse(expect=None)
+    track.offer(expect=3)
+    track.offer(expect=1)
+    track.write()
+
+
+def dispatch_flight():
+    """13 records in flight dispatch, 14 hold, and a second waiting record
+    keeps the count from reaching 15; each pulse then lets one through in
+    the cycle the head moves."""
+    track = DispatchTrack("dispatch_flight")
+    for _ in range(3):
+        track.fill()
+    for _ in range(6):
+        track.offer(expect=0)
+    track.offer(100, stall=True, expect=0)
+    for _ in range(5):
+        track.offer(expect=1)
+    track.offer(expect=2)
+    track.offer(expect=2)
+    track.offer(expect=None)
+    track.offer(expect=None)
+    track.pulse(expect=2)
+    track.pulse(expect=2)
+    track.write()
+
+
+def dispatch_stale():
+    """Empty lanes whose stale oldest numbers lie 8 or more ahead of the
+    merge head take records, in the window and after a drain."""
+    track = DispatchTrack("dispatch_stale")
+    for _ in range(3):
+        track.fill()
+    for _ in range(6):
+        track.offer(expect=0)
+    track.offer(100, stall=True, expect=0)
+    for _ in range(5):
+        track.offer(expect=1)
+    track.offer(expect=2)
+    track.offer(expect=2)
+    track.flow(0)
+    for _ in range(3):
+        track.fill()
+    for _ in range(6):
+        track.offer(expect=0)
+    track.offer(100, stall=True, expect=0)
+    track.offer(expect=1)
+    track.write()
+
+
+def dispatch_blocked():
+    """Lanes 0 to 3 each hold a record 8 to 11 ahead of the merge head, so
+    dispatch holds with 12 in flight until the head moves and lane 0 drops
+    to a lead of 7, which lets lane 0 in in the cycle of the move."""
+    track = DispatchTrack("dispatch_blocked")
+    for _ in range(3):
+        track.fill()
+    for _ in range(6):
+        track.offer(expect=0)
+    track.offer(0, expect=0)
+    track.offer(0, expect=0)
+    track.offer(100, stall=True, expect=0)
+    track.offer(110, stall=True, expect=1)
+    track.offer(120, stall=True, expect=2)
+    track.offer(130, stall=True, expect=3)
+    track.offer(expect=None)
+    track.pulse(expect=0)
+    track.write()
+
+
+def case_dispatch():
+    dispatch_ahead("dispatch_ahead", 0)
+    dispatch_ahead("dispatch_wrap", 24)
+    dispatch_flight()
+    dispatch_stale()
+    dispatch_blocked()
+
+
 def main():
     global CASES
@@ -1005,4 +1271,5 @@
     case_status_long()
     case_handover()
+    case_dispatch()
 
 
