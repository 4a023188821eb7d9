diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -14,7 +14,8 @@
 
 from procyon_model import (Tile, UndefinedRead, NSLOTS, WORDS, ADDRESS_MASK,
                            MASK64, NO_WRITE, STORE_ZERO, OPCODE_CONFIGURE,
-                           OPCODE_DRAIN)
+                           OPCODE_DRAIN, ERR_SATURATE, accumulate, product,
+                           round_saturate, saturates)
 
 # --------------------------------------------------------------------------
 # Record format
@@ -23,6 +24,7 @@
 # One record is one 256-bit word: kind [255:248], flags [247:240], arguments
 # [239:208] and [207:176], tdest [129], tlast [128] and tdata [127:0]. Flag
 # bit 4 marks a beat whose transfer cycle is kept under the mark in [3:0].
+# A label record holds up to 30 ASCII characters in [239:0], right-aligned.
 
 REC_INPUT      = 0x01
 REC_OUTPUT     = 0x02
@@ -33,6 +35,7 @@
 REC_GAPS       = 0x07
 REC_WAIT       = 0x08
 REC_SCRAMBLE   = 0x09
+REC_LABEL      = 0x0A
 REC_END        = 0xFF
 
 READY_ALWAYS   = 0
@@ -40,6 +43,7 @@
 READY_HOLDS    = 2
 
 RESET_QUIET    = 1
+LABEL_CHARS    = 30
 
 COMMAND        = "python3 model/gen_cases.py"
 
@@ -278,6 +282,12 @@
     def wait(self, cycles):
         self.record(REC_WAIT, 0, cycles)
 
+    def label(self, text):
+        """Step name, printed by the testbench when it reaches this record."""
+        if len(text) > LABEL_CHARS:
+            raise ValueError(f"label {text!r} is longer than {LABEL_CHARS} characters")
+        self.record(REC_LABEL, data=int.from_bytes(text.encode("ascii"), "big"))
+
     def scramble(self, cycles):
         """Random traffic with no reset. The next record must be a reset."""
         self.record(REC_SCRAMBLE, 0, cycles)
@@ -1254,13 +1264,231 @@
     return case
 
 
+def saturation_flag(outputs):
+    return bool(outputs[-1][0] >> 16 & ERR_SATURATE)
+
+
+def drain_flagged(case, address, count, raised, gap=0, extra=0, mark=None):
+    """Drain and check that the model's completion carries bit 6 as the step intends."""
+    outputs = case.drain(address, count, gap, extra, mark)
+    if saturation_flag(outputs) != raised:
+        raise RuntimeError(f"{case.name}: the model {'leaves bit 6 clear' if raised else 'raises bit 6'}")
+    return outputs
+
+
+def constant_program(clipping, negative, trips=(2, 1, 1), idle=None):
+    """One slot accumulates a constant product and clips, the others multiply constants.
+
+    The clipping slot's first partial sum stays in range, so only its final
+    act saturates, to 32,767 or to -32,768. The other slots give plain
+    products of 8,192 or 4,096. Both store ports keep every result, except
+    that of an idle slot, which has no act.
+    """
+    p = Program(1, trips)
+    p.consts[:4] = [0x7FFF, 0x8000, 0x4000, 0x2000]
+    for s in range(NSLOTS):
+        if s == idle:
+            continue
+        if s == clipping:
+            p.mac(s, 1, source_const(1 if negative else 0), source_const(0), 3)
+        else:
+            p.mac(s, 1, source_const(2), source_const(2 + s % 2), 0)
+    p.walk(2, 0x400, (0, 1, 1), (1, 0, 0))
+    p.walk(3, 0x480, (0, 1, 1), (1, 0, 0))
+    p.store(0, 4, [None if s == idle else s for s in (0, 1, 2, 3)])
+    p.store(1, 4, [None if s == idle else s for s in (4, 5)] + [None, None])
+    return p
+
+
+def two_act_program(slot, load_from, store_to, level=1):
+    """Slot takes lanes 0 and 1 of consecutive words, restarting at i0 = 0.
+
+    The store walk has stride 0, so the drained word is the last result.
+    """
+    p = Program(1, (2, 1, 1))
+    p.walk(0, load_from, (0, 1, 1), (1, 0, 0))
+    p.walk(2, store_to, (0, 1, 1), (0, 0, 0))
+    p.load(0, 0)
+    p.mac(slot, 9, source_lane(0, 0), source_lane(0, 1), level)
+    p.store(0, 12, [slot, None, None, None])
+    return p
+
+
+def last_act_program(ii, slot, trips=(3, 1, 1)):
+    """Only the last act saturates, and it falls in the loop's last schedule cycle.
+
+    The constants give 16,384, then exactly 32,767, then 49,150 clipped to
+    32,767. The act sits in the last phase of the last stage, with no load
+    or store after it.
+    """
+    p = Program(ii, trips)
+    p.consts[:2] = [0x7FFF, 0x4000]
+    p.mac(slot, 2 * ii - 1, source_const(0), source_const(1), 3)
+    return p
+
+
+def late_word_last_act(bank, late_after):
+    """II 1 loop on one bank whose last act saturates, with late loads.
+
+    Both load ports and both store ports ask bank ``bank`` in the same
+    cycles, so the words of the last iterations come back late. Without
+    late_after, they feed the last acts, and the tile stalls just before
+    the last act. With it, port 1 loads in the last three schedule cycles
+    instead, after the operands of the last act are in, so its words are
+    still queued when the schedule ends.
+    """
+    p = Program(1, (3, 1, 1))
+    p.walk(0, 0x000 + bank, (0, 1, 1), (8, 0, 0))
+    p.walk(1, 0x100 + bank, (0, 1, 1), (8, 0, 0))
+    p.walk(2, 0x600 + bank, (0, 1, 1), (8, 0, 0))
+    p.walk(3, 0x700 + bank, (0, 1, 1), (8, 0, 0))
+    late = 9 if late_after else 0
+    p.load(0, 0)
+    p.load(1, late)
+    p.store(0, late, [None] * 4)
+    p.store(1, late, [None] * 4)
+    if late_after:
+        p.mac(0, 9, source_lane(0, 0), source_lane(0, 1), 3)
+    else:
+        p.mac(0, 9, source_lane(0, 0), source_lane(1, 1), 3)
+    return p
+
+
+def case_saturation():
+    case = Case("saturation", 13)
+    case.reset(length=8)
+
+    # Each slot clipping high and low
+    for slot in range(NSLOTS):
+        for negative in (False, True):
+            case.label(f"slot {slot} clips {'low' if negative else 'high'}")
+            case.program(constant_program(slot, negative))
+            drain_flagged(case, 0x400, 2, True)
+            drain_flagged(case, 0x480, 2, False)
+            if case.model.last_loop.results[slot] != (-32768 if negative else 32767):
+                raise RuntimeError(f"slot {slot} does not clip")
+
+    # Plain rounded product of -1 by -1, every slot
+    case.label("-1 x -1 at restart level 0")
+    p = Program(1, (1, 1, 1))
+    p.consts[0] = 0x8000
+    for s in range(NSLOTS):
+        p.mac(s, 1, source_const(0), source_const(0), 0)
+    p.walk(2, 0x400, (0, 1, 1), (1, 0, 0))
+    p.walk(3, 0x480, (0, 1, 1), (1, 0, 0))
+    p.store(0, 4, [0, 1, 2, 3])
+    p.store(1, 4, [4, 5, None, None])
+    case.program(p)
+    drain_flagged(case, 0x400, 1, True)
+
+    # Rounding edges of both limits
+    # The first product stays in range, and the second brings the accumulator
+    # to the edge. The sums 49,151 and 49,153 are 23 x 2,137 and 13 x 3,781.
+    edges = [("32,767 exactly",          (32767, 32767),   (32767, 1),      32767,  False),
+             ("32,767 just below edge",  (32767, 32767),   (2, 24575),      32767,  False),
+             ("32,768 at edge clips",    (32767, 32767),   (23, 2137),      32767,  True),
+             ("-32,768 exactly",         (-32768, 32767),  (-32768, 1),     -32768, False),
+             ("-32,768 at edge",         (-32768, 32767),  (-3, 16384),     -32768, False),
+             ("-32,769 past edge clips", (-32768, 32767),  (-13, 3781),     -32768, True),
+             ("E1 partial sum clips",    (-32768, -32768), (-32768, 32767), 1,      True)]
+    words = []
+    for _, first, second, _, _ in edges:
+        words += [lanes(*first), lanes(*second)]
+    case.fill(0x000, words)
+    for n, (text, first, second, result, raised) in enumerate(edges):
+        partial = product(*first)
+        acc = accumulate(partial, product(*second), False)
+        if round_saturate(acc) != result or (saturates(partial) or saturates(acc)) != raised:
+            raise RuntimeError(f"edge {text} is not set up as planned")
+        slot = n % NSLOTS
+        case.label(f"slot {slot} {text}")
+        case.program(two_act_program(slot, 2 * n, 0x500 + n))
+        drained = drain_flagged(case, 0x500 + n, 1, raised)
+        if drained[0][0] & 0xFFFF != result & 0xFFFF:
+            raise RuntimeError(f"edge {text} drains {drained[0][0] & 0xFFFF:#x}")
+
+    # Accumulator left out of range, between loops
+    case.label("slot 2 left out of range")
+    case.program(constant_program(2, False))
+    drain_flagged(case, 0x000, 0, True)
+    case.sync(idle=40)
+    case.label("idle tile, no flag")
+    drain_flagged(case, 0x000, 0, False)
+
+    # Slot 2 keeps two valid entries that never act: one in a phase beyond
+    # II and one in a stage beyond SC.
+    case.label("loop without slot 2, no flag")
+    p = constant_program(None, False, trips=(24, 1, 1), idle=2)
+    p.slot_ops[(2, 3)] = 1 | (1 << 1)
+    p.slot_ops[(2, 0)] = 1 | (15 << 1)
+    case.program(p)
+    drain_flagged(case, 0x000, 0, False)
+
+    case.label("slot 2 acts from stage 3")
+    p = Program(2, (4, 1, 1))
+    p.consts[:2] = [0x4000, 0x2000]
+    p.mac(2, 7, source_const(0), source_const(1), 3)
+    p.mac(0, 1, source_const(0), source_const(0), 0)
+    case.program(p)
+    drain_flagged(case, 0x000, 0, False)
+
+    # Accumulator left out of range, through reset
+    case.label("slot 4 left out of range")
+    case.program(constant_program(4, True))
+    drain_flagged(case, 0x000, 0, True)
+    case.label("reset, no flag")
+    case.reset(length=4)
+    drain_flagged(case, 0x000, 0, False)
+    case.label("loop after reset, no flag")
+    case.program(constant_program(None, False, trips=(8, 1, 1), idle=4))
+    drain_flagged(case, 0x000, 0, False)
+
+    # Last act saturating, zero-word drain at once
+    for ii, slot in [(1, s) for s in range(NSLOTS)] + [(2, 3), (8, 5)]:
+        case.label(f"E5 II {ii} slot {slot}")
+        timed = (ii, slot) == (1, 0)
+        case.program(last_act_program(ii, slot), mark=4 if timed else None)
+        drain_flagged(case, 0x000, 0, True, mark=5 if timed else None)
+        drain_flagged(case, 0x000, 0, False)
+
+    # The same with late loads stalling the last cycles
+    case.fill(0x000, [lanes(0x7FFF, 0x4000, 0, 0)] * 24)
+    case.fill(0x100, [lanes(0x7FFF, 0x4000, 0, 0)] * 24)
+    for bank, late_after, mark in ((3, False, 6), (6, True, 8)):
+        case.label(f"E5 late loads {'after' if late_after else 'before'} last act")
+        case.program(late_word_last_act(bank, late_after), mark=mark)
+        drain_flagged(case, 0x000, 0, True, mark=mark + 1)
+        drain_flagged(case, 0x000, 0, False)
+
+    # Bit 6 with other flags in one packet
+    case.label("bit 6 with bits 0 and 5")
+    case.program(last_act_program(1, 1))
+    case.send([(0x3, 1)])
+    outputs = drain_flagged(case, 0x000, 0, True, extra=1)
+    if outputs[-1][0] >> 16 & 0xFF != 0x61:
+        raise RuntimeError("flags do not join")
+    drain_flagged(case, 0x000, 0, False)
+
+    # Reset in mid-loop, then a drain
+    for delay in list(range(0, 16)) + [24, 40, 70]:
+        case.label(f"reset {delay} cycles into a loop")
+        case.mid_traffic()
+        case.program(constant_program(delay % NSLOTS, delay % 2 == 1, trips=(40, 1, 1)))
+        case.reset(length=4, quiet=False, delay=delay)
+        drain_flagged(case, 0x000, 0, False)
+
+    case.sync()
+    case.end()
+    return case
+
+
 # --------------------------------------------------------------------------
 # Main
 # --------------------------------------------------------------------------
 
 CASES = [case_workload, case_ii_sweep, case_conflicts, case_two_loads, case_reset,
          case_fill_config, case_backpressure, case_store_drain, case_arith,
-         case_config_errors, case_random]
+         case_config_errors, case_random, case_saturation]
 
 
 def main():
diff -ruN a/model/procyon_model.py b/model/procyon_model.py
--- a/model/procyon_model.py
+++ b/model/procyon_model.py
@@ -29,6 +29,7 @@
 ERR_COUNT      = 1 << 3
 ERR_SOURCE     = 1 << 4
 ERR_DRAIN      = 1 << 5
+ERR_SATURATE   = 1 << 6
 
 MASK16         = (1 << 16) - 1
 MASK64         = (1 << 64) - 1
@@ -65,6 +66,11 @@
     return max(-32768, min(32767, rounded))
 
 
+def saturates(acc):
+    rounded = (acc + (1 << 14)) >> 15
+    return not -32768 <= rounded <= 32767
+
+
 def lanes_of(word):
     return [signed(word >> (16 * l), 16) for l in range(4)]
 
@@ -261,6 +267,8 @@
         self.loads        = []
         self.stores       = []
         self.issue_plan   = self._plan_issues()
+        self.saturated    = False
+        self.flag_unknown = False
 
     # Schedule helpers
 
@@ -369,9 +377,11 @@
                         raise UndefinedRead(f"slot {slot} reads an undefined operand at t={t}")
                     acc[slot] = None
                     value = None
+                    self.flag_unknown = True
                 else:
                     acc[slot] = accumulate(acc[slot], product(a, b), self._restarts(i, level))
                     value = round_saturate(acc[slot])
+                    self.saturated |= saturates(acc[slot])
                 finishing.append((t + SLOT_LATENCY, slot, value))
 
             # Address generators
@@ -446,16 +456,17 @@
         self._clear()
 
     def _clear(self):
-        self.regs        = Registers(self.nslots)
-        self.errors      = 0
-        self.loops_done  = 0
-        self.state       = "header"
-        self.fill_at     = 0
-        self.start       = False
-        self.drain       = None
-        self.loop        = None
-        self.fill_window = {}
-        self.last_loop   = None
+        self.regs         = Registers(self.nslots)
+        self.errors       = 0
+        self.flag_unknown = False
+        self.loops_done   = 0
+        self.state        = "header"
+        self.fill_at      = 0
+        self.start        = False
+        self.drain        = None
+        self.loop         = None
+        self.fill_window  = {}
+        self.last_loop    = None
 
     # Reset and bookkeeping
 
@@ -581,6 +592,11 @@
         self.loops_done += 1
         self.last_loop = loop
 
+        if loop.saturated:
+            self.errors |= ERR_SATURATE
+        elif loop.flag_unknown:
+            self.flag_unknown = True
+
     # Drains
 
     def _run_drain(self):
@@ -608,8 +624,13 @@
             data = None if low is None or high is None else low | (high << 64)
             beats.append((data, int(n + 2 >= count), 0))
 
+        # An act on undefined operands leaves the saturation flag undefined,
+        # and the packet then counts as undefined data.
         completion = count | (self.errors << 16) | ((self.loops_done & 0xFF) << 24)
+        if self.flag_unknown and not self.errors & ERR_SATURATE:
+            completion = None
         beats.append((completion, 1, 1))
         self.errors = 0
+        self.flag_unknown = False
         return beats
 
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -118,7 +118,7 @@
     beats = drain(tile, 0x400, 1)
     assert tile.last_loop.accumulators[0] == (1 << 39) - (1 << 14)
     assert lane(drained_words(beats)[0], 0) == 32767
-    assert completion(beats) == (1, 0, 1)
+    assert completion(beats) == (1, pm.ERR_SATURATE, 1)
 
 
 def test_r10_with_a_40_bit_rounding_add_would_fail():
@@ -129,6 +129,157 @@
 
 
 # --------------------------------------------------------------------------
+# Saturation flag
+# --------------------------------------------------------------------------
+
+
+def two_act_flag(first, second, level=1):
+    """Final result and flag of slot 0 accumulating two products."""
+    tile = pm.Tile()
+    fill(tile, 0x020, [lanes(*first), lanes(*second)])
+    p = Program(1, (2, 1, 1))
+    p.walk(0, 0x020, (0, 1, 1), (1, 0, 0))
+    p.walk(2, 0x400, (0, 1, 1), (0, 0, 0))
+    p.load(0, 0)
+    p.mac(0, 9, source_lane(0, 0), source_lane(0, 1), level)
+    p.store(0, 12, [0, None, None, None])
+    run_program(tile, p)
+    beats = drain(tile, 0x400, 1)
+    return lane(drained_words(beats)[0], 0), bool(completion(beats)[1] & pm.ERR_SATURATE)
+
+
+def clipping_program(slot, trips=(1, 1, 1), a=0x8000, b=0x8000):
+    """One slot accumulates the product of two constants, with no store."""
+    p = Program(1, trips)
+    p.consts[:2] = [a, b]
+    p.mac(slot, 1, source_const(0), source_const(1), 3)
+    return p
+
+
+def flags(beats):
+    return completion(beats)[1]
+
+
+def test_saturation_at_the_rounding_edges():
+    step = 1 << 15
+    assert not pm.saturates(32767 * step)
+    assert not pm.saturates(32767 * step + (1 << 14) - 1)
+    assert pm.saturates(32767 * step + (1 << 14))
+    assert not pm.saturates(-32768 * step)
+    assert not pm.saturates(-32768 * step - (1 << 14))
+    assert pm.saturates(-32768 * step - (1 << 14) - 1)
+    assert pm.saturates((1 << 39) - (1 << 14))
+    assert pm.saturates(-(1 << 39))
+
+
+@pytest.mark.parametrize("first, second, result, raised", [
+    ((32767, 32767), (32767, 1), 32767, False),
+    ((32767, 32767), (2, 24575), 32767, False),
+    ((32767, 32767), (23, 2137), 32767, True),
+    ((-32768, 32767), (-32768, 1), -32768, False),
+    ((-32768, 32767), (-3, 16384), -32768, False),
+    ((-32768, 32767), (-13, 3781), -32768, True),
+])
+def test_flag_at_the_limits(first, second, result, raised):
+    assert two_act_flag(first, second) == (result, raised)
+
+
+def test_partial_sum_that_clips_raises_the_flag():
+    assert two_act_flag((-32768, -32768), (-32768, 32767)) == (1, True)
+
+
+def test_every_product_counts_at_restart_level_0():
+    assert two_act_flag((-32768, -32768), (1, 1), level=0) == (0, True)
+    assert two_act_flag((1, 1), (-32768, -32768), level=0) == (32767, True)
+    assert two_act_flag((16384, 16384), (16384, 16384), level=0) == (8192, False)
+
+
+@pytest.mark.parametrize("slot", range(pm.NSLOTS))
+def test_every_slot_raises_the_flag(slot):
+    tile = pm.Tile()
+    run_program(tile, clipping_program(slot))
+    assert flags(drain(tile, 0, 0)) == pm.ERR_SATURATE
+
+
+def test_flag_goes_to_one_completion_packet():
+    tile = pm.Tile()
+    run_program(tile, clipping_program(0))
+    assert completion(drain(tile, 0, 0)) == (0, pm.ERR_SATURATE, 1)
+    assert completion(drain(tile, 0, 0)) == (0, 0, 1)
+
+
+def test_flag_joins_the_other_flags():
+    tile = pm.Tile()
+    run_program(tile, clipping_program(3))
+    tile.packet([(0x3, 1)])
+    beats = tile.packet([(drain_header(0, 0), 1), (0, 0)])
+    assert flags(beats) == pm.ERR_SATURATE | pm.ERR_OPCODE | pm.ERR_DRAIN
+
+
+def test_last_act_of_a_loop_reaches_the_next_drain():
+    tile = pm.Tile()
+    p = Program(1, (3, 1, 1))
+    p.consts[:2] = [0x7FFF, 0x4000]
+    p.mac(0, 1, source_const(0), source_const(1), 3)
+    run_program(tile, p)
+    tile.finish()
+    assert pm.round_saturate(tile.last_loop.accumulators[0]) == 32767
+    assert tile.last_loop.saturated
+    assert flags(drain(tile, 0, 0)) == pm.ERR_SATURATE
+
+
+def test_standing_accumulator_raises_nothing():
+    tile = pm.Tile()
+    run_program(tile, clipping_program(2, trips=(4, 1, 1)))
+    assert flags(drain(tile, 0, 0)) == pm.ERR_SATURATE
+    assert pm.saturates(tile.last_loop.accumulators[2])
+
+    # Slot 2 holds entries beyond II and beyond SC, so it never acts
+    p = clipping_program(0, a=0x1000, b=0x1000)
+    p.slot_ops[(2, 3)] = 1
+    p.slot_ops[(2, 0)] = 1 | (15 << 1)
+    run_program(tile, p)
+    assert flags(drain(tile, 0, 0)) == 0
+
+    tile.confirm()
+    tile.reset()
+    assert flags(drain(tile, 0, 0)) == 0
+
+
+def test_reset_clears_a_raised_flag():
+    tile = pm.Tile()
+    run_program(tile, clipping_program(5))
+    tile.finish()
+    tile.reset()
+    assert completion(drain(tile, 0, 0)) == (0, 0, 0)
+
+
+def test_loop_cut_by_reset_raises_nothing():
+    tile = pm.Tile()
+    run_program(tile, clipping_program(1, trips=(40, 1, 1)))
+    tile.reset()
+    assert flags(drain(tile, 0, 0)) == 0
+
+
+def test_undefined_operands_leave_the_flag_undefined():
+    tile = pm.Tile(strict=False)
+    fill(tile, 0, [lanes(3, 5, 0, 0)] * 4)
+    p = single_mac_program((4, 1, 1), 0, (0, (0, 1, 1), (1, 0, 0)))
+    p.slot_ops.clear()
+    p.selects.clear()
+    p.mac(0, 8, source_lane(0, 0), source_lane(0, 1), 0)
+    p.issues[2] = 0
+    run_program(tile, p)
+    assert drain(tile, 0, 0)[-1][0] is None
+    assert completion(drain(tile, 0, 0)) == (0, 0, 1)
+
+    # A clipping act in a later loop sets the flag all the same
+    run_program(tile, p)
+    run_program(tile, clipping_program(4))
+    assert flags(drain(tile, 0, 0)) == pm.ERR_SATURATE
+
+
+# --------------------------------------------------------------------------
 # Schedule
 # --------------------------------------------------------------------------
 
