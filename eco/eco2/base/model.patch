diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -915,6 +915,80 @@
     return case
 
 
+def busy_bank_program():
+    """II 1 loop whose four ports ask bank 0 in every schedule cycle.
+
+    The stores write zero and no slot acts. Every register that the loop
+    does not need is zero, store selects of phases 1 to 7 included.
+    """
+    p = Program(1, (150, 1, 1))
+    for agu, base in enumerate((328, 648, 968, 1288)):
+        p.walk(agu, base, (32, 1, 1), (8, 0, 0))
+    p.load(0, 0)
+    p.load(1, 0)
+    p.store(0, 0, [None] * 4)
+    p.store(1, 0, [None] * 4)
+    for phase in range(1, 8):
+        for port in range(2):
+            p.store_sel[(phase, port)] = 0
+    return p
+
+
+def drained_words(outputs):
+    words = []
+    for data, _, tdest in outputs:
+        if not tdest:
+            words += [data & MASK64, data >> 64]
+    return words
+
+
+# First and second packet address of each pair. Bank 0 holds one word of the
+# first packet and the other half of the second, and in the last two pairs
+# that is one word written twice.
+BUSY_PAIRS     = [("low then high", 0x7C0, 0x067),
+                  ("high then low", 0x7BF, 0x068),
+                  ("one word low then high", 0x7C0, 0x7BF),
+                  ("one word high then low", 0x7BF, 0x7C0)]
+BUSY_GAPS      = (0, 1, 2, 3, 5, 160)
+
+
+def fill_pairs_beside_loop(case):
+    """Pairs of one-beat fill packets while a loop keeps bank 0 busy.
+
+    Each loop start is followed at once by one pair, then by a drain of two
+    words at each packet's address. Both words of a packet must be written,
+    and of two writes to one word the later stays. Each pair is eight words
+    away from the one before, so no pair writes over another, and the final
+    drains tell a lost word from a late one.
+    """
+    case.fill_random(0x700, 200)
+    case.fill_random(0x060, 192)
+    case.program(busy_bank_program(), start=False)
+    case.sync(idle=64)
+
+    pairs = [(gap, pair) for gap in BUSY_GAPS for pair in BUSY_PAIRS]
+    for n, (gap, (text, first, second)) in enumerate(pairs):
+        first, second = (a - 8 * n if a >= 0x700 else a + 8 * n for a in (first, second))
+        case.sync(idle=8)
+        case.restart()
+        words = [case.rng.getrandbits(64) for _ in range(4)]
+        case.fill(first, words[:2], gap=gap)
+        case.fill(second, words[2:])
+
+        written = {}
+        for address, word in zip((first, first + 1, second, second + 1), words):
+            written[address] = word
+        seen = drained_words(case.drain(first, 2)) + drained_words(case.drain(second, 2))
+        wanted = [written[a + m] for a in (first, second) for m in range(2)]
+        if seen != wanted:
+            raise RuntimeError(f"{case.name}: the model drains {text} gap {gap} out of stream order")
+
+    # Nothing written late
+    case.sync(idle=64)
+    case.drain(0x700, 200)
+    case.drain(0x060, 192)
+
+
 def case_fill_config():
     case = Case("fill_config", 6)
     case.reset(length=8)
@@ -951,6 +1025,9 @@
     case.drain(0x600, 16)
     case.drain(0x680, 16)
 
+    # Fill pairs beside a loop on one bank
+    fill_pairs_beside_loop(case)
+
     case.sync()
     case.end()
     return case
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -11,8 +11,8 @@
 sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))
 
 import procyon_model as pm
-from gen_cases import (Program, configure_beats, drain_header, lanes,
-                       source_const, source_lane, source_result)
+from gen_cases import (Program, busy_bank_program, configure_beats, drain_header,
+                       lanes, source_const, source_lane, source_result)
 
 # --------------------------------------------------------------------------
 # Helpers
@@ -542,6 +542,26 @@
     assert drained_words(drain(tile, 0x010, 2)) == [3, 4]
 
 
+def test_fill_pairs_beside_a_busy_bank_keep_every_word():
+    tile = pm.Tile()
+    fill(tile, 0x7B8, list(range(1, 73)))
+    fill(tile, 0x060, list(range(101, 157)))
+    run_program(tile, busy_bank_program())
+    assert tile.loop is not None
+    fill(tile, 0x7C0, [0xA, 0xB])
+    fill(tile, 0x067, [0xC, 0xD])
+    fill(tile, 0x7C8, [0xE, 0xF])
+    fill(tile, 0x7C7, [0x10, 0x11])
+    fill(tile, 0x7CF, [0x12, 0x13])
+    fill(tile, 0x7D0, [0x14, 0x15])
+    assert drained_words(drain(tile, 0x7C0, 2)) == [0xA, 0xB]
+    assert drained_words(drain(tile, 0x067, 2)) == [0xC, 0xD]
+    assert drained_words(drain(tile, 0x7C7, 3)) == [0x10, 0x11, 0xF, 0]
+    assert drained_words(drain(tile, 0x7CF, 3)) == [0x12, 0x14, 0x15, 0]
+    assert tile.memory[0x7B8:0x7C0] == list(range(1, 9))
+    assert tile.memory[0x508] == tile.memory[0x560] == 0
+
+
 def test_reset_keeps_memory_and_clears_state():
     tile = pm.Tile()
     fill(tile, 0, [1, 2])
