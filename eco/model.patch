--- a/model/fayette_lin_model.py
+++ b/model/fayette_lin_model.py
@@ -13,6 +13,7 @@
 SLOTS = 3
 HEADS = 8
 COUNT_MAX = 0xFFFF
+ROWS_MAX = 15
 
 # ---------------------------------------------------------------- arithmetic constants
 TRIM_ONE = 4096
@@ -30,13 +31,14 @@
 ROW_PITCH = 32
 
 # ---------------------------------------------------------------- register map
-ID_VALUE = 0x464C0100
+ID_VALUE = 0x464C0101
 ADDR_ID = 0x000
 ADDR_STATUS = 0x004
 ADDR_CAL_LENGTH_COUNT = 0x008
 ADDR_PIX_LENGTH_COUNT = 0x00C
 ADDR_TAG_MISMATCH_COUNT = 0x010
 ADDR_BAD_SLOT_COUNT = 0x014
+ADDR_GALVO_TIMEOUT_COUNT = 0x018
 HEAD_BASE = 0x100
 HEAD_STRIDE = 0x20
 
@@ -49,11 +51,11 @@
     KP:          (0x0000FFFF, 0x00000000),
     KI:          (0x0000FFFF, 0x00000000),
     LINE_PERIOD: (0x00FFFFFF, 0x00080000),
-    TRIGGER:     (0x00000001, 0x00000000),
+    TRIGGER:     (0x00000F01, 0x00000000),
 }
 
 # event order is the STATUS bit order
-EVENTS = ("cal_length", "pix_length", "tag_mismatch", "bad_slot")
+EVENTS = ("cal_length", "pix_length", "tag_mismatch", "bad_slot", "galvo_timeout")
 
 
 def signed(value, bits):
@@ -65,6 +67,10 @@
     return HEAD_BASE + HEAD_STRIDE * head + offset
 
 
+def trigger_value(enable, timeout=0):
+    return (timeout & 0xF) << 8 | int(enable)
+
+
 def make_tag(head, row):
     return (head & 7) << 11 | (row & 0x7FF)
 
@@ -292,6 +298,7 @@
         self.counts = [0] * len(EVENTS)
         self.position = [0] * HEADS
         self.position_valid = [False] * HEADS
+        self.rows_since_sample = [0] * HEADS
         self.integrator = [0] * HEADS
         self.correction = [0] * HEADS
         self.trace.append(("core_reset",))
@@ -306,7 +313,7 @@
         if address == ADDR_STATUS:
             clear = 0
             if strobe & 1:
-                clear = data & 0xF
+                clear = data & 0x1F
             for bit in range(len(EVENTS)):
                 if clear >> bit & 1:
                     self.status &= ~(1 << bit)
@@ -321,7 +328,7 @@
             return ID_VALUE
         if address == ADDR_STATUS:
             return self.status
-        if ADDR_CAL_LENGTH_COUNT <= address <= ADDR_BAD_SLOT_COUNT:
+        if ADDR_CAL_LENGTH_COUNT <= address <= ADDR_GALVO_TIMEOUT_COUNT:
             return self.counts[(address - ADDR_CAL_LENGTH_COUNT) // 4]
         head, offset = RegisterFile._decode(address)
         if head is None:
@@ -334,6 +341,7 @@
         addresses = [ADDR_STATUS, ADDR_CAL_LENGTH_COUNT, ADDR_PIX_LENGTH_COUNT,
                      ADDR_TAG_MISMATCH_COUNT, ADDR_BAD_SLOT_COUNT, ADDR_ID]
         addresses += [head_address(h, LINE_STATUS) for h in range(HEADS)]
+        addresses += [ADDR_GALVO_TIMEOUT_COUNT]
         return [self.read_register(a) for a in addresses]
 
     # ---------------------------------------------------------------- events
@@ -382,7 +390,9 @@
             cal.beat += 1
 
     # ---------------------------------------------------------------- pixel stream
-    def accept_pix(self, tuser, tlast, tdata):
+    def accept_pix(self, tuser, tlast, tdata, samples=()):
+        """samples are (early, head, position): galvo samples sent one edge
+        (early) or two edges after this beat's handshake."""
         assert self.pix_ready(), "pixel beat accepted without a full slot"
         pix = self.pix
         if not pix.in_row:
@@ -407,11 +417,14 @@
             if not (tlast and pix.beat == BEATS - 1):
                 self._event("pix_length")
             if pix.beat == BEATS - 1:
-                self._loop_update(pix.tag)
+                self._row_end(pix.tag, samples)
+                samples = ()
             self._release(pix.tag)
             pix.in_row = False
         else:
             pix.beat += 1
+        for _, head, position in samples:
+            self.galvo(head, position)
         return result
 
     def _release(self, tag):
@@ -436,10 +449,42 @@
     def galvo(self, head, position):
         self.position[head] = position & 0xFFFF
         self.position_valid[head] = True
+        self.rows_since_sample[head] = 0
 
     def trigger_enabled(self, head):
         return bool(self.registers.value(head, TRIGGER) & 1)
 
+    def timeout(self, head):
+        return self.registers.value(head, TRIGGER) >> 8 & 0xF
+
+    def _row_end(self, tag, samples):
+        # The row is counted at edge m + 2. A sample at m + 1 of the row's
+        # own head wins over the count, and one at m + 2 follows the count
+        # but is still used by the update.
+        won = False
+        for early, head, position in samples:
+            if early:
+                self.galvo(head, position)
+                won |= head == tag_head(tag)
+        if not won:
+            self._count_row(tag)
+        for early, head, position in samples:
+            if not early:
+                self.galvo(head, position)
+        self._loop_update(tag)
+
+    def _count_row(self, tag):
+        head = tag_head(tag)
+        count = min(self.rows_since_sample[head] + 1, ROWS_MAX)
+        self.rows_since_sample[head] = count
+        limit = self.timeout(head)
+        if limit == 0 or count < limit:
+            return
+        if self.position_valid[head]:
+            self._event("galvo_timeout")
+            self.trace.append(("timeout", head, count))
+        self.position_valid[head] = False
+
     def _hold_disabled_loops(self):
         for head in range(HEADS):
             if not self.trigger_enabled(head):
@@ -479,7 +524,7 @@
     registers: list = field(default_factory=list)   # (address, data)
     cal: list = field(default_factory=list)         # Beat, gate counts pixel beats
     pix: list = field(default_factory=list)         # Beat, gate counts calibration beats
-    galvo: list = field(default_factory=list)       # (pix_gate, head, position)
+    galvo: list = field(default_factory=list)       # (pix_gate, head, position, early)
     reset: tuple = None                             # (pix_count, cal_count)
 
 
@@ -509,7 +554,7 @@
 
     out = []
     n_cal = n_pix = 0
-    galvo = sorted(case.galvo, key=lambda sample: sample[0])
+    galvo = sorted(case.galvo, key=lambda sample: (sample[0], not sample[3]))
     next_galvo = 0
     reset_done = case.reset is None
     bias = None
@@ -518,11 +563,22 @@
     def apply_galvo():
         nonlocal next_galvo
         while next_galvo < len(galvo) and galvo[next_galvo][0] <= n_pix:
-            _, head, position = galvo[next_galvo]
+            _, head, position, _ = galvo[next_galvo]
             model.galvo(head, position)
             model.trace.append(("galvo", n_pix, head, position))
             next_galvo += 1
 
+    # samples that the next pixel beat's handshake lets go
+    def samples_of_beat():
+        nonlocal next_galvo
+        samples = []
+        while next_galvo < len(galvo) and galvo[next_galvo][0] == n_pix + 1:
+            _, head, position, early = galvo[next_galvo]
+            samples.append((early, head, position))
+            model.trace.append(("galvo", n_pix + 1, head, position))
+            next_galvo += 1
+        return samples
+
     apply_galvo()
     while n_cal < len(case.cal) or n_pix < len(case.pix):
         if not reset_done and n_pix == case.reset[0] and n_cal == case.reset[1]:
@@ -549,7 +605,7 @@
             n_cal += 1
         else:
             beat = case.pix[n_pix]
-            result = model.accept_pix(beat.tuser, beat.tlast, beat.tdata)
+            result = model.accept_pix(beat.tuser, beat.tlast, beat.tdata, samples_of_beat())
             out.append((beat.tuser, beat.tlast, result))
             n_pix += 1
             apply_galvo()
@@ -578,4 +634,4 @@
 def _decisions(trace):
     # calibration entries interleave with pixel entries differently in every order
     return [entry for entry in trace
-            if entry[0] in ("pix_start", "pix_end", "loop", "loop_hold", "core_reset")]
+            if entry[0] in ("pix_start", "pix_end", "loop", "loop_hold", "timeout", "core_reset")]
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -7,6 +7,7 @@
 import math
 import random
 import sys
+from collections import Counter
 from pathlib import Path
 
 sys.path.insert(0, str(Path(__file__).resolve().parent))
@@ -50,12 +51,12 @@
     return writes
 
 
-def loop_setup(head, kp, ki, nominal, trigger=True):
+def loop_setup(head, kp, ki, nominal, trigger=True, timeout=0):
     return [
         (head_address(head, model.KP), kp & 0xFFFF),
         (head_address(head, model.KI), ki & 0xFFFF),
         (head_address(head, model.LINE_PERIOD), nominal),
-        (head_address(head, model.TRIGGER), int(trigger)),
+        (head_address(head, model.TRIGGER), model.trigger_value(trigger, timeout)),
     ]
 
 
@@ -135,7 +136,12 @@
         self._add("pix", label, pix_beats(self.rng, tag, params, **shape), after)
 
     def sample(self, label, head, position, beat=GALVO_BEAT):
-        self.galvo.append((label, beat, head, position & 0xFFFF))
+        self.galvo.append((label, beat, head, position & 0xFFFF, False))
+
+    def end_sample(self, label, head, position, edge):
+        """A sample at edge m + 1 or m + 2 of the row's last beat at m."""
+        assert edge in (1, 2)
+        self.galvo.append((label, model.BEATS, head, position & 0xFFFF, edge == 1))
 
     def gate_beat(self, label, beat, after):
         self.beat_gates.append((label, beat, after))
@@ -171,10 +177,20 @@
             other, count = self._count(after)
             assert other != stream, label
             getattr(case, stream)[first + beat].gate = count
-        for label, beat, head, position in self.galvo:
+        # The source sends one sample an edge in file order, so a row end
+        # takes at most one sample at m + 1, listed first, and one at m + 2.
+        ends = Counter()
+        for label, beat, head, position, early in self.galvo:
             stream, count = self._count((label, beat))
-            assert stream == "pix" and GALVO_BEAT <= beat <= model.BEATS - GALVO_BEAT
-            case.galvo.append((count, head, position))
+            if beat == model.BEATS:
+                assert len(self.rows[stream][self.labels[label][1]][1]) == model.BEATS
+                ends[count, early] += 1
+            else:
+                assert not early and GALVO_BEAT <= beat <= model.BEATS - GALVO_BEAT
+            assert stream == "pix"
+            case.galvo.append((count, head, position, early))
+        assert all(n == 1 for n in ends.values())
+        case.galvo.sort(key=lambda sample: (sample[0], not sample[3]))
         if self.reset is not None:
             pix_stream, pix_count = self._count(self.reset[0])
             cal_stream, cal_count = self._count(self.reset[1])
@@ -182,7 +198,7 @@
             case.reset = (pix_count, cal_count)
 
             # a sample due at the pause itself could be driven before or after the reset
-            assert all(count != pix_count for count, _, _ in case.galvo)
+            assert all(count != pix_count for count, _, _, _ in case.galvo)
         for beat in case.cal + case.pix:
             assert beat.gate <= GATE_MAX
         assert len(case.pix) <= GATE_MAX and len(case.cal) <= GATE_MAX
@@ -417,6 +433,64 @@
     return plan
 
 
+def case_timeout(rng):
+    """Rows of every head with its own timeout and pattern of samples.
+
+    Each script entry is the sample of the head's own row: "mid" in the row,
+    "early" and "late" at edges m + 1 and m + 2 of its last beat, or "none".
+    "short" is a row of 200 beats without a sample, which is not counted, and
+    "open" a row of 256 beats without TLAST and with a sample, which is.
+    """
+    settings = {
+        0: (True, 2, ["mid", "mid", "mid", "mid"]),
+        1: (True, 1, ["mid", "open", "mid", "none", "mid"]),
+        2: (True, 1, ["early", "early", "early", "early"]),
+        3: (True, 1, ["mid", "late", "late", "none", "late"]),
+        4: (True, 3, ["mid", "short", "none", "none", "mid", "none", "none", "none"]),
+        5: (True, 0, ["mid", "none", "none", "none", "none"]),
+        6: (False, 2, ["mid", "none", "none", "mid"]),
+        7: (True, 4, ["none"] * 5),
+    }
+    writes = head_setup(rng)
+    for head, (enable, timeout, _) in settings.items():
+        writes += loop_setup(head, rng.randint(80, 300), rng.randint(4, 24),
+                             rng.randint(0x090000, 0x0B0000), enable, timeout)
+    plan = Plan(rng, writes)
+
+    def position(tag):
+        return model.ROW_PITCH * model.tag_row(tag) + rng.choice((-1, 1)) * rng.randint(4, 40)
+
+    # rows in rounds over the heads, each head on its own row numbers
+    rows = []
+    first = {head: rng.randint(0, 2000) for head in settings}
+    for round_ in range(max(len(script) for _, _, script in settings.values())):
+        for head, (_, _, script) in settings.items():
+            if round_ < len(script):
+                rows.append((make_tag(head, first[head] + round_), script[round_]))
+
+    for n, (tag, kind) in enumerate(rows):
+        plan.cal(f"c{n}", tag)
+    for n, (tag, kind) in enumerate(rows):
+        head = model.tag_head(tag)
+        if kind == "short":
+            plan.pix(f"p{n}", tag, length=200, tlast_at=199)
+        elif kind == "open":
+            plan.pix(f"p{n}", tag, tlast_at=None)
+        else:
+            plan.pix(f"p{n}", tag)
+        if kind in ("mid", "open"):
+            plan.sample(f"p{n}", head, position(tag), beat=rng.randint(GALVO_BEAT, model.BEATS - GALVO_BEAT))
+        elif kind in ("early", "late"):
+            plan.end_sample(f"p{n}", head, position(tag), 1 if kind == "early" else 2)
+
+    # samples of other heads at both edges of the first row of head 1, which
+    # still times out
+    n = next(n for n, (tag, _) in enumerate(rows) if model.tag_head(tag) == 1)
+    plan.end_sample(f"p{n}", 0, position(rows[0][0]), 1)
+    plan.end_sample(f"p{n}", 5, position(rows[5][0]), 2)
+    return plan
+
+
 CASES = {
     "workload": (case_workload, 11),
     "quarter_load": (case_quarter_load, 12),
@@ -428,6 +502,7 @@
     "short_rows": (case_short_rows, 20),
     "reset_mid_row": (case_reset_mid_row, 18),
     "alignment": (case_alignment, 19),
+    "timeout": (case_timeout, 21),
 }
 
 
@@ -460,7 +535,7 @@
     write_file(folder / "pix.hex", (stream_word(b, 192) for b in case.pix), 224)
     write_file(folder / "out.hex", (int(last) << 142 | tuser << 128 | data
                                     for tuser, last, data in result.out), 144)
-    write_file(folder / "galvo.hex", (g << 32 | h << 16 | p for g, h, p in case.galvo), 48)
+    write_file(folder / "galvo.hex", (g << 32 | early << 19 | h << 16 | p for g, h, p, early in case.galvo), 48)
     reset = folder / "reset.hex"
     if case.reset is not None:
         write_file(reset, [case.reset[0] << 16 | case.reset[1]], 32)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -144,7 +144,7 @@
 
 def test_register_reset_values_and_masks():
     block = Linearizer()
-    assert block.read_register(model.ADDR_ID) == 0x464C0100
+    assert block.read_register(model.ADDR_ID) == 0x464C0101
     assert block.read_register(head_address(3, model.GAIN)) == 0x08000800
     assert block.read_register(head_address(3, model.CROSSOVER)) == 0xFFF
     assert block.read_register(head_address(3, model.LINE_PERIOD)) == 0x080000
@@ -156,11 +156,42 @@
     block.write_register(model.ADDR_ID, 0)
     block.write_register(0x040, 0x55)
     block.write_register(head_address(2, model.LINE_STATUS), 0x55)
-    assert block.read_register(model.ADDR_ID) == 0x464C0100
+    assert block.read_register(model.ADDR_ID) == 0x464C0101
     assert block.read_register(0x040) == 0
     assert block.read_register(head_address(2, model.LINE_STATUS)) == 0x080000
 
 
+def test_trigger_timeout_field():
+    block = Linearizer()
+    address = head_address(4, model.TRIGGER)
+    block.write_register(address, 0xFFFFFFFF)
+    assert block.read_register(address) == 0xF01
+    assert block.timeout(4) == 15 and block.trigger_enabled(4)
+    block.write_register(address, 0x00000500, strobe=0b0010)
+    assert block.read_register(address) == 0x501
+    block.write_register(address, 0x00000F00, strobe=0b0001)
+    assert block.read_register(address) == 0x500
+    block.write_register(model.ADDR_GALVO_TIMEOUT_COUNT, 0xFFFF)
+    assert block.read_register(model.ADDR_GALVO_TIMEOUT_COUNT) == 0
+    assert block.read_register(0x01C) == 0
+
+
+def test_timeout_counter_saturates_and_clears():
+    block = Linearizer()
+    for _ in range(0x10003):
+        block._event("galvo_timeout")
+    block._event("cal_length")
+    assert block.read_register(model.ADDR_GALVO_TIMEOUT_COUNT) == 0xFFFF
+    assert block.read_register(model.ADDR_STATUS) == 0b10001
+    block.write_register(model.ADDR_STATUS, 0x0F)
+    assert block.read_register(model.ADDR_STATUS) == 0b10000
+    block.write_register(model.ADDR_STATUS, 0x10, strobe=0b1110)
+    assert block.read_register(model.ADDR_GALVO_TIMEOUT_COUNT) == 0xFFFF
+    block.write_register(model.ADDR_STATUS, 0xFFFFFFF0)
+    assert block.read_register(model.ADDR_STATUS) == 0
+    assert block.read_register(model.ADDR_GALVO_TIMEOUT_COUNT) == 0
+
+
 def test_counters_saturate_and_clear():
     block = Linearizer()
     for _ in range(0x10005):
@@ -360,6 +391,215 @@
     assert computed(send_pix(block, make_tag(0, 101)))
 
 
+# ============================================================================
+# Position timeout
+# ============================================================================
+
+def timeout_block(timeout, head=0, enable=True):
+    block = Linearizer()
+    block.write_register(head_address(head, model.TRIGGER), model.trigger_value(enable, timeout))
+    block.write_register(head_address(head, model.KP), 256)
+    block.write_register(head_address(head, model.KI), 16)
+    block.write_register(head_address(head, model.LINE_PERIOD), 0x0A0000)
+    return block
+
+
+def full_row(block, tag, samples=(), length=256):
+    """A calibration row and a pixel row; samples go with its last beat."""
+    send_cal(block, tag)
+    for b in range(length):
+        last = b == length - 1
+        block.accept_pix(tag, last, 0, samples if last else ())
+
+
+def timeouts(block):
+    return block.read_register(model.ADDR_GALVO_TIMEOUT_COUNT)
+
+
+def valid(block, head=0):
+    return block.read_register(head_address(head, model.LINE_STATUS)) >> 31
+
+
+def updates(block):
+    return sum(entry[0] == "loop" for entry in block.trace)
+
+
+def test_timeout_at_the_t_th_row():
+    block = timeout_block(3)
+    block.galvo(0, 3210)
+    full_row(block, make_tag(0, 100))
+    full_row(block, make_tag(0, 101))
+    assert valid(block) and timeouts(block) == 0 and updates(block) == 2
+    full_row(block, make_tag(0, 102))
+    assert not valid(block) and timeouts(block) == 1 and updates(block) == 2
+    assert block.read_register(model.ADDR_STATUS) == 0x10
+    full_row(block, make_tag(0, 103))
+    assert timeouts(block) == 1 and updates(block) == 2
+    block.galvo(0, 3300)
+    assert valid(block)
+    full_row(block, make_tag(0, 104))
+    assert updates(block) == 3
+
+
+def test_sample_at_m_plus_1_wins():
+    block = timeout_block(2)
+    block.galvo(0, 3210)
+    full_row(block, make_tag(0, 100))
+    full_row(block, make_tag(0, 101), samples=[(True, 0, 3250)])
+    assert valid(block) and timeouts(block) == 0 and block.rows_since_sample[0] == 0
+    assert block.position[0] == 3250 and updates(block) == 2
+    full_row(block, make_tag(0, 102))
+    assert valid(block) and timeouts(block) == 0
+    full_row(block, make_tag(0, 103))
+    assert not valid(block) and timeouts(block) == 1
+
+
+def test_sample_at_m_plus_2_times_out_and_sets_the_bit():
+    block = timeout_block(1)
+    block.galvo(0, 3210)
+    full_row(block, make_tag(0, 100), samples=[(False, 0, 3250)])
+    assert valid(block) and timeouts(block) == 1 and block.rows_since_sample[0] == 0
+    assert updates(block) == 1
+    loop = [entry for entry in block.trace if entry[0] == "loop"][0]
+    assert loop[3] == 16 * (3250 - 3200)
+    full_row(block, make_tag(0, 101), samples=[(False, 0, 3260)])
+    assert timeouts(block) == 2 and updates(block) == 2
+
+
+def test_sample_of_another_head():
+    block = timeout_block(1)
+    block.galvo(0, 3210)
+    full_row(block, make_tag(0, 100), samples=[(True, 1, 50), (False, 2, 60)])
+    assert not valid(block) and timeouts(block) == 1
+    assert valid(block, 1) and valid(block, 2)
+
+
+def test_timeout_written_at_or_below_the_count():
+    for timeout, rows in ((2, 1), (3, 1), (4, 1), (5, 2)):
+        block = timeout_block(0)
+        block.galvo(0, 3210)
+        for r in range(3):
+            full_row(block, make_tag(0, 100 + r))
+        block.write_register(head_address(0, model.TRIGGER), model.trigger_value(True, timeout))
+        assert block.rows_since_sample[0] == 3
+        for r in range(rows):
+            assert timeouts(block) == 0
+            full_row(block, make_tag(0, 103 + r))
+        assert timeouts(block) == 1, timeout
+
+
+def test_zero_timeout_leaves_a_cleared_bit_clear():
+    block = timeout_block(1)
+    block.galvo(0, 3210)
+    full_row(block, make_tag(0, 100))
+    assert not valid(block) and updates(block) == 0
+    block.write_register(head_address(0, model.TRIGGER), model.trigger_value(True, 0))
+    for r in range(3):
+        full_row(block, make_tag(0, 101 + r))
+    assert not valid(block) and timeouts(block) == 1 and updates(block) == 0
+    block.galvo(0, 3300)
+    full_row(block, make_tag(0, 104))
+    assert valid(block) and updates(block) == 1
+
+
+def test_row_count_saturates():
+    block = timeout_block(0)
+    block.galvo(0, 3210)
+    for r in range(17):
+        full_row(block, make_tag(0, r))
+    assert block.rows_since_sample[0] == 15 and valid(block)
+    block.write_register(head_address(0, model.TRIGGER), model.trigger_value(True, 15))
+    full_row(block, make_tag(0, 17))
+    assert not valid(block) and timeouts(block) == 1
+
+
+def test_other_rows_are_not_counted():
+    block = timeout_block(2)
+    block.galvo(0, 3210)
+    full_row(block, make_tag(0, 100))
+    full_row(block, make_tag(0, 101), length=200)
+    full_row(block, make_tag(1, 102))
+    assert valid(block) and block.rows_since_sample[0] == 1
+    full_row(block, make_tag(0, 103))
+    assert not valid(block)
+
+
+def test_row_of_256_beats_without_tlast_is_counted():
+    block = timeout_block(1)
+    block.galvo(0, 3210)
+    send_cal(block, make_tag(0, 100))
+    send_pix(block, make_tag(0, 100), tlast_at=None)
+    assert not valid(block) and timeouts(block) == 1
+    assert block.read_register(model.ADDR_PIX_LENGTH_COUNT) == 1
+
+
+def test_timeout_with_trigger_enable_low():
+    block = timeout_block(2, enable=False)
+    block.galvo(0, 3210)
+    full_row(block, make_tag(0, 100))
+    full_row(block, make_tag(0, 101))
+    assert not valid(block) and timeouts(block) == 1
+    assert block.read_register(head_address(0, model.LINE_STATUS)) == 0x0A0000
+    block.write_register(head_address(0, model.TRIGGER), model.trigger_value(True, 2))
+    full_row(block, make_tag(0, 102))
+    assert updates(block) == 0 and block.correction[0] == 0
+    block.galvo(0, 3300)
+    full_row(block, make_tag(0, 103))
+    assert updates(block) == 1 and block.correction[0] != 0
+
+
+def test_core_reset_clears_timeouts():
+    block = timeout_block(1)
+    block.galvo(0, 3210)
+    block.galvo(1, 3210)
+    full_row(block, make_tag(0, 100))
+    assert timeouts(block) == 1 and block.read_register(model.ADDR_STATUS) == 0x10
+    block.core_reset()
+    assert timeouts(block) == 0 and block.read_register(model.ADDR_STATUS) == 0
+    assert not valid(block, 1) and block.rows_since_sample == [0] * model.HEADS
+    assert block.timeout(0) == 1
+
+
+def test_cfg_reset_zeroes_timeouts():
+    block = timeout_block(1)
+    block.write_register(head_address(1, model.TRIGGER), model.trigger_value(True, 2))
+    block.galvo(0, 3210)
+    block.galvo(1, 3210)
+    full_row(block, make_tag(0, 100))
+    full_row(block, make_tag(1, 100))
+    block.cfg_reset()
+    assert block.timeout(0) == 0 and block.timeout(1) == 0
+    assert timeouts(block) == 1 and not valid(block) and valid(block, 1)
+    full_row(block, make_tag(1, 101))
+    assert valid(block, 1) and block.rows_since_sample[1] == 2
+    block.write_register(head_address(0, model.TRIGGER), model.trigger_value(True, 0))
+    full_row(block, make_tag(0, 101))
+    assert not valid(block)
+    block.write_register(head_address(1, model.TRIGGER), model.trigger_value(True, 3))
+    full_row(block, make_tag(1, 102))
+    assert not valid(block, 1) and timeouts(block) == 2
+
+
+def test_release_1_0_cases_raise_no_timeout():
+    import gen_cases
+    for name, (build, seed) in gen_cases.CASES.items():
+        if name == "timeout":
+            continue
+        result = model.run_case(build(random.Random(seed)).build())
+        assert result.expect[0] >> 4 == 0 and result.expect[-1] == 0, name
+        assert not any(entry[0] == "timeout" for entry in result.trace), name
+
+
+def test_timeout_case_counts_its_events():
+    import gen_cases
+    build, seed = gen_cases.CASES["timeout"]
+    case = build(random.Random(seed)).build()
+    assert any(early for *_, early in case.galvo)
+    result = model.run_case(case)
+    events = sum(entry[0] == "timeout" for entry in result.trace)
+    assert events == result.expect[-1] > 0 and result.expect[0] & 0x10
+
+
 def test_trigger_edges():
     assert model.trigger_edges([1 << 19] * 5000) == [2047, 4095]
     assert model.trigger_edges([(1 << 19) + 128] * 8200) == [2048, 4096, 6145, 8193]
@@ -427,7 +667,7 @@
         gen_cases.write_case(Path(folder), case, result)
         lines = (Path(folder) / "expect.hex").read_text().splitlines()
         assert lines[0].startswith("// generated by model/gen_cases.py")
-        assert len(lines) == 15 and all(len(line) == 8 for line in lines[1:])
+        assert len(lines) == 16 and all(len(line) == 8 for line in lines[1:])
         sizes = [int(v, 16) for v in (Path(folder) / "sizes.hex").read_text().splitlines()[1:]]
         assert sizes == [len(case.registers), 0, 0, 0, 0, 0]
         registers = (Path(folder) / "registers.hex").read_text().splitlines()[1:]
