"""Known answers from the interface specification.

    python3 -m unittest discover -s model
"""

import os
import sys
import unittest

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import catalpa  # noqa: E402
import ebpf  # noqa: E402
from ebpf import MASK64, assemble, encode  # noqa: E402


def run(text, context=bytes(128), lookup=lambda key: [0]):
    memory = [None] * ebpf.SLOTS
    for index, instruction in enumerate(assemble(text) if isinstance(text, str) else text):
        memory[index] = instruction
    return ebpf.execute(memory, 0, context, lookup)


def value_of(text, register="r2"):
    outcome = run(text + f"\nstxdw [r1+8], {register}\nmov r0, 0\nexit")
    return int.from_bytes(outcome.context[8:16], "little")


class Hashes(unittest.TestCase):
    def test_zero_and_ones(self):
        ones = (1 << 128) - 1
        self.assertEqual(catalpa.first_bucket(0), 0)
        self.assertEqual(catalpa.second_bucket(0), 0x5A)
        self.assertEqual(catalpa.first_bucket(ones), 0)
        self.assertEqual(catalpa.second_bucket(ones), 0x5A)

    def test_rotation_by_byte_position(self):
        self.assertEqual(catalpa.second_bucket(1 << 8), 0x5A ^ 0x02)
        self.assertEqual(catalpa.second_bucket(0x80 << 72), 0x5A ^ 0x01)
        self.assertEqual(catalpa.first_bucket(0x12 << 120 | 0x34), 0x26)

    def test_lowest_way_and_second_bucket(self):
        table = catalpa.Map()
        key = 0x0123_4567_89AB_CDEF_0011_2233_4455_6677
        table.set(catalpa.first_bucket(key), 3, key, 30)
        table.set(catalpa.first_bucket(key), 1, key, 10)
        table.set(catalpa.second_bucket(key), 0, key, 99)
        self.assertEqual(table.lookup(key), 10)
        table.clear(catalpa.first_bucket(key), 1)
        table.clear(catalpa.first_bucket(key), 3)
        self.assertEqual(table.lookup(key), 99)
        self.assertEqual(table.lookup(key ^ 1), 0)


class Arithmetic(unittest.TestCase):
    def test_divide_and_modulo_by_zero(self):
        self.assertEqual(value_of("mov r2, -1\ndiv r2, 0"), 0)
        self.assertEqual(value_of("mov r2, -1\nmod r2, 0"), MASK64)
        self.assertEqual(value_of("mov r2, -1\nmod32 r2, 0"), 0xFFFF_FFFF)
        self.assertEqual(value_of("mov r2, 7\nmov r3, 0\ndiv32 r2, r3"), 0)

    def test_immediate_is_sign_extended(self):
        self.assertEqual(value_of("mov r2, 10\ndiv r2, -1"), 0)
        self.assertEqual(value_of("mov r2, -1\ndiv32 r2, -1"), 1)
        self.assertEqual(value_of("mov32 r2, -1"), 0xFFFF_FFFF)
        self.assertEqual(value_of("mov r2, -2"), MASK64 - 1)

    def test_shift_counts_are_masked(self):
        self.assertEqual(value_of("mov r2, 1\nlsh r2, 64"), 1)
        self.assertEqual(value_of("mov r2, 1\nlsh r2, 65"), 2)
        self.assertEqual(value_of("mov r2, 1\nlsh32 r2, 32"), 1)
        self.assertEqual(value_of("mov r2, -8\narsh r2, 1"), MASK64 - 3)
        self.assertEqual(value_of("mov r2, -8\narsh32 r2, 1"), 0xFFFF_FFFC)
        self.assertEqual(value_of("mov r2, -8\nrsh32 r2, 1"), 0x7FFF_FFFC)

    def test_negate(self):
        self.assertEqual(value_of("mov r2, 1\nneg r2"), MASK64)
        self.assertEqual(value_of("mov r2, 1\nneg32 r2"), 0xFFFF_FFFF)

    def test_byte_order(self):
        base = "ldxdw r2, [r1+16]\n"
        context = bytes(16) + bytes(range(1, 9)) + bytes(104)

        def swapped(operation):
            outcome = run(base + operation + "\nstxdw [r1+8], r2\nexit", context)
            return int.from_bytes(outcome.context[8:16], "little")

        self.assertEqual(swapped("le16 r2"), 0x0201)
        self.assertEqual(swapped("le64 r2"), 0x0807_0605_0403_0201)
        self.assertEqual(swapped("be16 r2"), 0x0102)
        self.assertEqual(swapped("be32 r2"), 0x0102_0304)
        self.assertEqual(swapped("bswap64 r2"), 0x0102_0304_0506_0708)


class Jumps(unittest.TestCase):
    def test_signed_and_narrow_compares(self):
        def verdict(condition):
            text = "mov r3, -1\nmov r4, 1\nmov r0, 0\n" + condition + "\nmov r0, 1\nexit"
            return run(text).verdict

        self.assertEqual(verdict("jgt r3, r4, +1"), 0)
        self.assertEqual(verdict("jsgt r3, r4, +1"), 1)
        self.assertEqual(verdict("jslt r3, r4, +1"), 0)
        self.assertEqual(verdict("mov r5, 1\nlsh r5, 32\nadd r5, 1\njeq32 r5, r4, +1"), 0)
        self.assertEqual(verdict("mov r5, 1\nlsh r5, 32\nadd r5, 1\njeq r5, r4, +1"), 1)
        self.assertEqual(verdict("jset r3, 0x100, +1"), 0)


class Programs(unittest.TestCase):
    def test_first_issue_cycle(self):
        self.assertEqual(run("ktime\nexit").verdict, 7)

    def test_illegal_instruction_keeps_earlier_stores(self):
        outcome = run([encode(0x7A, 1, 0, 8, 0x11), encode(0x18), encode(0xB7, 0, 0, 0, 5), encode(0x95)])
        self.assertFalse(outcome.exited)
        self.assertEqual(outcome.context[8], 0x11)

    def test_unused_register_field_is_legal(self):
        self.assertTrue(run([encode(0x07, 2, 15, 0, 1), encode(0x95)]).exited)
        self.assertFalse(run([encode(0x0F, 2, 15), encode(0x95)]).exited)

    def test_context_wraps_and_repeats(self):
        context = bytes(range(128))
        outcome = run("ldxw r0, [r1+0x17f]\nstxdw [r1+8], r0\nexit", context)
        self.assertEqual(int.from_bytes(outcome.context[8:16], "little"), 0x0201_007F)

    def test_endless_loop_overruns(self):
        self.assertFalse(run("loop:\nja loop").exited)

    def test_timing_dependent_verdict_is_refused(self):
        with self.assertRaises(ebpf.ModelError):
            run("ktime\nktime\nexit")

    def test_header_timing_replaces_the_block_timing(self):
        program = "ktime\nlookup r2, r3\nmov r6, r0\nmov r7, r2\nktime\nsub r0, r6\njgt r0, 12, +2\n" \
                  "mov r0, 1\nexit\nmov r0, 2\nexit"
        control = catalpa.descriptor(address=catalpa.CONTROL, kind=catalpa.KIND_REGISTER_WRITE, config=True)
        stream = [(0, 0, 0, 0)] * 10 + [(1, 0, 0, 0)] * 100
        stream[20] = (1, 1, 0, control | 1 << 64)
        stream[21] = (1, 1, 1, 0)
        stream[40] = (1, 1, 0, 0)
        stream[41] = (1, 1, 1, 0)
        for timings in ({}, {40: ebpf.Timing(lookup_latency=10)}):
            block = catalpa.Block()
            for core in range(block.cores):
                for index, instruction in enumerate(assemble(program)):
                    block.programs[core][index] = instruction
            if not timings:
                with self.assertRaises(ebpf.ModelError):
                    block.simulate(stream, len(stream) - 1)
                continue
            headers, _, _ = block.simulate(stream, len(stream) - 1, (), timings)
            self.assertEqual(headers[1].verdict, 1)


if __name__ == "__main__":
    unittest.main()
