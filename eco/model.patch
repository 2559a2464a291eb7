--- a/model/ebpf.py
+++ b/model/ebpf.py
@@ -91,7 +91,8 @@
 
     One instruction a line; ';' or '#' starts a comment; 'name:' defines a
     label.  Jump targets are labels or relative offsets written '+n' or '-n'.
-    '.word VALUE' places a raw instruction.
+    '.word VALUE' places a raw instruction.  'lddw rN, VALUE' places the
+    64-bit immediate load and its partner in two slots.
     """
     lines = []
     labels = {}
@@ -105,6 +106,8 @@
             line = label.group(2).strip()
         if line:
             lines.append(line)
+            if line.split(None, 1)[0].lower() == "lddw":
+                lines.append(None)
 
     def target(text, slot):
         if text in labels:
@@ -115,11 +118,14 @@
 
     program = []
     for index, line in enumerate(lines):
+        if line is None:
+            continue
         slot = base + index
         try:
-            program.append(assemble_line(line, lambda name: target(name, slot)))
+            words = assemble_line(line, lambda name: target(name, slot))
         except (ValueError, AttributeError) as error:
             raise ValueError(f"cannot assemble {line!r}: {error}") from None
+        program += words if isinstance(words, tuple) else [words]
     return program
 
 
@@ -138,6 +144,10 @@
         return encode(0x85, imm=number(operands[0]))
     if mnemonic == "ja":
         return encode(0x05, offset=target(operands[0]))
+    if mnemonic == "lddw":
+        dst = int(re.fullmatch(REGISTER, operands[0]).group(1))
+        value = number(operands[1]) & MASK64
+        return encode(0x18, dst, imm=value & MASK32), encode(0x00, imm=value >> 32)
     if mnemonic == "lookup":
         return encode(0xE5, int(re.fullmatch(REGISTER, operands[0]).group(1)),
                       int(re.fullmatch(REGISTER, operands[1]).group(1)))
@@ -203,17 +213,24 @@
     wraps.  The latencies below are assumptions about the design, chosen to
     be generous; the first context store is placed a few cycles after the
     earliest cycle the specification allows.  The early bound issues two instructions every
-    cycle from cycle 7, which no design can beat.
+    cycle from cycle 7, which no design can beat.  A 64-bit immediate load
+    fills both slots of its cycle in the early bound and one cycle in the
+    late bound, so a run of them is timed exactly.
 
     With pairing set, the late bound issues the second instruction of a
     program word in the cycle of the first wherever the pairing rule of the
     specification holds and the second is ready then by the rules above.
+
+    With exact set as well, the early bound takes the late bound's cycles.
+    It is meant for a short program whose every issue cycle the pairing rule
+    fixes, so that ktime can be checked for equality.
     """
 
     def __init__(self, lookup_latency=12, load_latency=3, multiply_latency=10,
                  divide_latency=36, branch_penalty=3, access_cycles=3, split_access_cycles=6,
-                 first_context_store=23, pairing=False):
+                 first_context_store=23, pairing=False, exact=False):
         self.pairing = pairing
+        self.exact = exact
         self.lookup_latency = lookup_latency
         self.load_latency = load_latency
         self.multiply_latency = multiply_latency
@@ -295,6 +312,8 @@
             self.memory_free = late + access
         if context_store:
             late = max(late, self.timing.first_context_store)
+        if self.timing.exact:
+            early = late
         self.early = early
         self.late = late
         self.late_next = late + 1
@@ -310,8 +329,9 @@
         if self.previous is None or self.pc % 2 == 0 or self.previous[0] != self.pc - 1:
             return False
         _, cycle, first_kind, written = self.previous
-        # call sits among the jumps, so a ktime first is not taken to pair
-        if first_kind in ("jump", "call", "exit"):
+        # a call of ktime is neither a jump nor exit, so the next instruction
+        # can pair with it, as in the RTL of release 1.0
+        if first_kind in ("jump", "exit"):
             return False
         if written is not None and (written in sources or written == destination):
             return False
@@ -414,6 +434,9 @@
             self.issue([src], dst, access=cycles, kind="load")
             self.registers[dst] = self.load(address, size)
             self.ready_after(dst, self.timing.load_latency + cycles)
+        elif opcode == 0x18:
+            self.wide_load(dst, src, imm)
+            return None
         elif opcode in (0x63, 0x6B, 0x73, 0x7B, 0x62, 0x6A, 0x72, 0x7A):
             is_register = opcode & 0x01
             if is_register:
@@ -434,6 +457,24 @@
         self.pc = (self.pc + 1) % SLOTS
         return None
 
+    def wide_load(self, dst, src, imm):
+        if self.pc % 2 or src != 0:
+            self.illegal()
+        partner = self.memory[self.pc + 1]
+        if partner is None:
+            raise ModelError(f"instruction slot {self.pc + 1} was never loaded")
+        opcode, partner_dst, partner_src, offset, high = decode(partner)
+        if opcode or partner_dst or partner_src or offset:
+            self.illegal()
+        self.check_registers(dst)
+
+        # the word issues alone, so it takes the partner's issue slot too
+        self.issue([], dst)
+        self.steps += 1
+        self.ready_after(dst, 1)
+        self.registers[dst] = (high & MASK32) << 32 | (imm & MASK32)
+        self.pc = (self.pc + 2) % SLOTS
+
     def alu(self, opcode, dst, src, imm):
         wide = (opcode & 0x07) == CLASS_ALU64
         code = opcode & 0xF0
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -154,5 +154,123 @@
             self.assertEqual(headers[1].verdict, 1)
 
 
+def run_at(entry, placed, context=bytes(128), timing=ebpf.DEFAULT_TIMING, clock=None):
+    """Run instructions placed at slots (a dict) from entry; clock picks one bound."""
+    memory = [None] * ebpf.SLOTS
+    for slot, instruction in placed.items():
+        memory[slot] = instruction
+    if clock is None:
+        return ebpf.execute(memory, entry, context, lambda key: [0], timing)
+    return ebpf.Interpreter(memory, entry, context, lambda key: [0], clock, timing).run()
+
+
+def image(text, base=0):
+    return dict(enumerate(assemble(text, base), base))
+
+
+def stored(outcome, word=1):
+    return int.from_bytes(outcome.context[8 * word:8 * word + 8], "little")
+
+
+# the loader's no-op, which writes no register and is never taken
+PAD = "jlt r10, 0, +0"
+
+
+class WideLoad(unittest.TestCase):
+    def test_halves_are_not_sign_extended(self):
+        self.assertEqual(value_of("lddw r2, 0x8000_0001_FFFF_FFFE"), 0x8000_0001_FFFF_FFFE)
+        self.assertEqual(value_of("lddw r2, 0x8000_0000"), 0x8000_0000)
+        self.assertEqual(value_of("mov r2, -1\nmov r3, 0\nlddw r2, 0xFFFF_FFFF_0000_0000"), 0xFFFF_FFFF_0000_0000)
+
+    def test_encoding(self):
+        low, high = assemble("lddw r7, 0x0123_4567_89AB_CDEF")
+        self.assertEqual(low, encode(0x18, 7, 0, 0, 0x89AB_CDEF))
+        self.assertEqual(high, encode(0x00, 0, 0, 0, 0x0123_4567))
+
+    def test_register_ten_takes_the_value(self):
+        outcome = run("lddw r10, 0x5_0000_0208\nstdw [r10-8], 0x66\nldxdw r3, [r10-8]\n"
+                      "stxdw [r1+8], r10\nstxdw [r1+16], r3\nexit")
+        self.assertEqual((stored(outcome), stored(outcome, 2)), (0x5_0000_0208, 0x66))
+
+    def test_verdict_and_reader_right_after(self):
+        outcome = run("lddw r0, 0x1234_5678_0000_00a7\nexit")
+        self.assertEqual(outcome.verdict, 0xA7)
+        outcome = run("lddw r2, 0x1234_5678_9abc_def0\nstxdw [r1+8], r2\nmov r3, r2\nstxdw [r1+16], r3\nexit")
+        self.assertEqual(stored(outcome, 2), 0x1234_5678_9ABC_DEF0)
+
+    def test_own_offset_is_not_checked(self):
+        low, high = assemble("lddw r2, 0x11_0000_0022")
+        outcome = run([low | 0x7FFF << 16, high] + assemble("stxdw [r1+8], r2\nexit"))
+        self.assertTrue(outcome.exited)
+        self.assertEqual(stored(outcome), 0x11_0000_0022)
+
+    def test_odd_index_is_illegal(self):
+        outcome = run("stdw [r1+8], 0x11\nlddw r2, 5\nmov r0, 1\nexit")
+        self.assertFalse(outcome.exited)
+        self.assertEqual(stored(outcome), 0x11)
+        self.assertTrue(run("stdw [r1+8], 0x11\n" + PAD + "\nlddw r2, 5\nmov r0, 1\nexit").exited)
+
+    def test_malformed_forms_are_illegal(self):
+        low, high = assemble("lddw r2, 0x3_0000_0004")
+        tail = assemble("mov r0, 1\nexit")
+        self.assertTrue(run([low, high] + tail).exited)
+        self.assertTrue(run([low, high | 0xFFFF_FFFF << 32] + tail).exited)
+        forms = [low | 1 << 12, low | 2 << 12, low | 15 << 12,
+                 low & ~0xF00 | 11 << 8, low & ~0xF00 | 15 << 8,
+                 high | 0x18, high | 0x07, high | 1 << 8, high | 1 << 12, high | 1 << 16, high | 0x8000 << 16]
+        for word, partner in [(form, high) for form in forms[:5]] + [(low, form) for form in forms[5:]]:
+            self.assertFalse(run([word, partner] + tail).exited, f"{word:016x} {partner:016x}")
+
+    def test_jump_to_the_load_and_to_its_partner(self):
+        loop = "mov r5, 3\nmov r6, 0\ntop:\nlddw r2, 0x1_0000_0001\nadd r6, r2\nsub r5, 1\n" \
+               "jne r5, 0, top\nstxdw [r1+8], r6\nexit"
+        self.assertEqual(stored(run(loop)), 0x3_0000_0003)
+        self.assertFalse(run("stdw [r1+8], 0x11\nja +1\nlddw r2, 5\nexit").exited)
+
+    def test_last_word_wraps_to_word_zero(self):
+        placed = image("lddw r2, 0x42_0000_0043", 510)
+        placed.update(image("stxdw [r1+8], r2\nmov r0, r2\nexit"))
+        outcome = run_at(510, placed)
+        self.assertEqual((outcome.verdict, stored(outcome)), (0x43, 0x42_0000_0043))
+
+    def test_odd_entry(self):
+        placed = image("mov r3, 5\nlddw r2, 7\nmov r0, r2\nexit", 193)
+        self.assertEqual(run_at(193, placed).verdict, 7)
+        self.assertFalse(run_at(193, image("lddw r2, 7\nmov r0, r2\nexit", 193)).exited)
+
+    def test_one_issue_cycle_each(self):
+        loads = "".join(f"lddw r{index % 10}, {index}\n" for index in range(51))
+        for clock in ("early", "late"):
+            outcome = run_at(0, image(loads + "lddw r0, 0x99\nexit"), clock=clock)
+            self.assertEqual((outcome.exited, outcome.verdict, outcome.exit_cycle), (True, 0x99, 59))
+            self.assertFalse(run_at(0, image(loads + "lddw r1, 0\nlddw r0, 0x99\nexit"), clock=clock).exited)
+
+    def test_waits_for_a_lookup_into_its_register(self):
+        placed = image("lookup r2, r3\nmov r4, 1\nlddw r2, 0x5\nktime\nstxdw [r1+8], r2\nexit")
+        outcome = run_at(0, placed, clock="late")
+        self.assertEqual((outcome.verdict, stored(outcome)), (7 + 12 + 1, 5))
+
+    def test_pad_costs_one_cycle_at_most(self):
+        cycles = {}
+        for name, first in (("paired", "mov r3, 1"), ("after r10", "mov r10, 0x400")):
+            for timing in ("pairing", "one a cycle"):
+                text = f"{first}\n{PAD}\nlddw r2, 5\nktime\nexit"
+                outcome = run_at(0, image(text), timing=ebpf.Timing(pairing=timing == "pairing"), clock="late")
+                cycles[name, timing] = outcome.verdict
+        self.assertEqual(cycles, {("paired", "pairing"): 9, ("paired", "one a cycle"): 10,
+                                  ("after r10", "pairing"): 10, ("after r10", "one a cycle"): 10})
+
+    def test_exact_timing_fixes_the_pad_cost(self):
+        exact = ebpf.Timing(pairing=True, exact=True)
+        verdicts = {}
+        for name, first in (("paired", "mov r4, 1"), ("after call", "ktime"), ("after jump", "jeq r1, 1, +0")):
+            text = f"{first}\n{PAD}\nlddw r2, 5\nmov r5, 2\nktime\nexit"
+            verdicts[name] = run_at(0, image(text), timing=exact).verdict
+            if name == "after jump":
+                with self.assertRaises(ebpf.ModelError):
+                    run_at(0, image(text), timing=ebpf.Timing(pairing=True))
+        self.assertEqual(verdicts, {"paired": 9, "after call": 9, "after jump": 10})
+
+
 if __name__ == "__main__":
     unittest.main()
