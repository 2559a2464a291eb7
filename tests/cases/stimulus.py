"""Building blocks of the case files: streams, packets, program loading and the file format."""

import os
import random
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import catalpa  # noqa: E402
import ebpf  # noqa: E402
from catalpa import descriptor, words_to_bytes, first_bucket, second_bucket  # noqa: E402,F401
from ebpf import MASK64, ModelError, assemble  # noqa: E402,F401

# A case file has one record a line, sorted by cycle: kind (8 bits), cycle
# (32), aux (32), flags (8) and data (512).  Beats carry tlast in flags bit
# 0; an expected beat carries the cycle of its header's first input beat in
# aux and may be followed by a mask record (1 marks a compared bit).  A
# free window runs from its cycle to aux, and is not judged.  A quiet
# record keeps the input data still on idle cycles.
RECORD_BEAT = 0x01
RECORD_RESET = 0x02
RECORD_EXPECT = 0x03
RECORD_MASK = 0x04
RECORD_FREE = 0x05
RECORD_END = 0x06
RECORD_CORES = 0x07
RECORD_FIGURES = 0x08
RECORD_LABEL = 0x09
RECORD_QUIET = 0x0A

PROGRAM_WORDS_PER_PACKET = 7
SLOT_SIZE = 64
PAD_SLOT = 62


def package_cores():
    text = open(os.path.join(ROOT, "rtl", "catalpa_pkg.sv")).read()
    return int(re.search(r"localparam\s+int\s+CORES\s*=\s*(\d+)\s*;", text).group(1))


class Case:
    """A run of the bench: the input stream and what the model makes of it."""

    def __init__(self, name, seed, cores=None, timing=ebpf.DEFAULT_TIMING):
        self.name = name
        self.random = random.Random(seed)
        self.cores = cores or package_cores()
        self.spacing = 64 // self.cores
        self.timing = timing
        self.beats = {}
        self.levels = {}
        self.labels = []
        self.cycle = 0
        self.predicted = {}
        self.timings = {}
        self.restart()
        self.allow_uncertain = set()
        self.figures = None
        self.quiet_idle = False
        self.patches = {}
        self.end_margin = 100

    # raw stream

    def beat(self, cycle, last, data):
        if cycle in self.beats:
            raise ValueError(f"{self.name}: two beats in cycle {cycle}")
        self.beats[cycle] = (int(last), data)

    def level(self, cycle, value):
        self.levels[cycle] = value

    def label(self, text, cycle=None):
        self.labels.append((self.cycle if cycle is None else cycle, text))

    def random_words(self, count=16):
        return [self.random.getrandbits(64) for _ in range(count)]

    # reset

    def restart(self):
        self.number = 0
        self.last_accepted = None
        self.last_by_core = [None] * self.cores

    def power_on(self, low=10):
        self.level(0, 0)
        self.level(low, 1)
        self.cycle = low + 4
        self.restart()

    def reset(self, cycle, low, first_header=4):
        """Pull rst_n low from cycle for low cycles; the next header starts
        first_header cycles after the release (4 is the earliest)."""
        self.level(cycle, 0)
        self.level(cycle + low, 1)
        self.cycle = cycle + low + first_header
        self.restart()
        return cycle + low

    # headers

    def header(self, words, at=None, gap=None, accepted=None, core=None):
        """Place a header; accepted None lets the spacing rule decide."""
        cycle = self.cycle if at is None else at
        context = words_to_bytes(words)
        self.beat(cycle, 0, int.from_bytes(context[:64], "little"))
        self.beat(cycle + 1, 1, int.from_bytes(context[64:], "little"))
        predicted = self.number % self.cores
        if accepted is None:
            accepted = self.last_accepted is None or (
                cycle - self.last_accepted >= self.spacing
                and (self.last_by_core[predicted] is None or cycle - self.last_by_core[predicted] >= 64))
        if accepted:
            if core is not None and core != predicted:
                raise ValueError(f"{self.name}: header of cycle {cycle} would reach core {predicted}, not {core}")
            self.predicted[cycle] = predicted
            self.number += 1
            self.last_accepted = cycle
            self.last_by_core[predicted] = cycle
        else:
            self.predicted[cycle] = None
        self.cycle = cycle + (self.spacing if gap is None else gap)
        return cycle

    def next_core(self):
        return self.number % self.cores

    def ordinary(self, program=0, words=None, other=None, **options):
        words = list(words) if words is not None else self.random_words()
        base = words[0] if other is None else other
        words[0] = (base & ~(1 << 63) & ~0x7) | (program & 0x7)
        return self.header(words, **options)

    def config(self, kind, address=0, count=0, words=None, **options):
        words = list(words) if words is not None else self.random_words()
        words[0] = descriptor(program=words[0], address=address, count=count, kind=kind, config=True,
                              other=words[0])
        return self.header(words, **options)

    def program_write(self, address, instructions, **options):
        if len(instructions) > 2 * PROGRAM_WORDS_PER_PACKET or len(instructions) % 2:
            raise ValueError("a program write carries up to seven pairs of instructions")
        words = self.random_words()
        for index, instruction in enumerate(instructions):
            words[1 + index] = instruction
        return self.config(catalpa.KIND_PROGRAM, address, len(instructions) // 2, words, **options)

    def map_set(self, bucket, way, key, value, **options):
        words = self.random_words()
        words[1] = key & MASK64
        words[2] = key >> 64
        words[3] = value
        return self.config(catalpa.KIND_MAP_SET, bucket, way | self.random.getrandbits(1) << 2, words, **options)

    def map_clear(self, bucket, way, **options):
        return self.config(catalpa.KIND_MAP_CLEAR, bucket, way | self.random.getrandbits(1) << 2, **options)

    def register_write(self, address, value, **options):
        words = self.random_words()
        words[1] = value
        return self.config(catalpa.KIND_REGISTER_WRITE, address, self.random.getrandbits(3), words, **options)

    def register_read(self, address, **options):
        return self.config(catalpa.KIND_REGISTER_READ, address, self.random.getrandbits(3), **options)

    def filler(self, **options):
        return self.config(5 + self.random.randrange(3), self.random.getrandbits(8), self.random.getrandbits(3),
                           **options)

    def skip_to_core(self, core):
        while self.next_core() != core:
            self.filler()

    # programs

    def load_image(self, image, cores=None):
        """Write an image (slot to instruction) into the given cores, one
        packet a core for every run of up to seven program words."""
        cores = range(self.cores) if cores is None else cores
        for address, pairs in chunks(image):
            for core in cores:
                self.skip_to_core(core)
                self.program_write(address, pairs, core=core)

    def load_images(self, images):
        """Write a different image into every core."""
        plans = [list(chunks(image)) for image in images]
        while any(plans):
            core = self.next_core()
            if plans[core]:
                address, pairs = plans[core].pop(0)
                self.program_write(address, pairs, core=core)
            else:
                self.filler()

    def set_entries(self, entries):
        for program, entry in enumerate(entries):
            if entry is not None:
                self.register_write(catalpa.ENTRY + program, entry)

    def run_tests(self, tests, entries_set=False):
        """Run tests, each on its own core: a list of rounds, each a list of
        up to CORES tests (None leaves a core with a filler packet).  A test
        is (label, program, words, program field), with the timing bounds of
        its header as an optional fifth item, and its program is placed at
        slot 64 times the program field in that core."""
        if not entries_set:
            self.set_entries([SLOT_SIZE * program for program in range(8)])
        batches = [list(round_) + [None] * (self.cores - len(round_)) for round_ in tests]
        placed = []
        while batches:
            used = [dict() for _ in range(self.cores)]
            chosen = []
            while batches and not any(test is not None and used[core].get(test[3], test[1]) != test[1]
                                      for core, test in enumerate(batches[0])):
                for core, test in enumerate(batches[0]):
                    if test is not None:
                        used[core][test[3]] = test[1]
                chosen.append(batches.pop(0))
            images = [dict() for _ in range(self.cores)]
            for round_ in chosen:
                for core, test in enumerate(round_):
                    if test is None:
                        continue
                    program = test[1]
                    base = SLOT_SIZE * test[3]
                    code = assemble(program, base) if isinstance(program, str) else list(program)
                    if len(code) > SLOT_SIZE - (2 if test[3] == 0 else 0):
                        raise ValueError(f"{self.name}: program {test[0]} is too long")
                    for index, instruction in enumerate(code):
                        images[core][base + index] = instruction
            for image in images:
                image.setdefault(PAD_SLOT, assemble("mov r0, 0x77")[0])
                image.setdefault(PAD_SLOT + 1, assemble("exit")[0])
            self.load_images(images)
            for round_ in chosen:
                for core, test in enumerate(round_):
                    self.skip_to_core(core)
                    if test is None:
                        self.filler()
                    else:
                        self.label(test[0])
                        cycle = self.ordinary(test[3], test[2])
                        if len(test) > 4 and test[4] is not None:
                            self.timings[cycle] = test[4]
                        placed.append((test[0], cycle))
        return placed

    # output

    def build(self, path):
        end = max(list(self.beats) + list(self.levels)) + catalpa.LATENCY + self.end_margin
        stream = []
        level = 0
        for cycle in range(end + 1):
            level = self.levels.get(cycle, level)
            last, data = self.beats.get(cycle, (0, 0))
            stream.append((level, int(cycle in self.beats), last, data))
        block = catalpa.Block(self.cores, self.timing)
        headers, expected, windows = block.simulate(stream, end, self.allow_uncertain, self.timings)

        for header in headers:
            predicted = self.predicted.get(header.cycle, "unplanned")
            actual = header.core if header.accepted else None
            if predicted != actual:
                raise ValueError(f"{self.name}: header of cycle {header.cycle} reached core {actual},"
                                 f" planned {predicted}")
        for cycle in self.predicted:
            if not any(header.cycle == cycle for header in headers):
                raise ValueError(f"{self.name}: no header found in cycle {cycle}")

        records = [(0, 0, RECORD_CORES, 0, self.cores, 0, 0)]
        if self.quiet_idle:
            records.append((0, 0, RECORD_QUIET, 0, 0, 0, 0))
        for cycle in sorted(self.levels):
            records.append((cycle, 1, RECORD_RESET, cycle, 0, self.levels[cycle], 0))
        for cycle, (last, data) in sorted(self.beats.items()):
            records.append((cycle, 2, RECORD_BEAT, cycle, 0, last, data))
        for order, (cycle, text) in enumerate(self.labels):
            records.append((cycle, 0, RECORD_LABEL, cycle, order, 0, int.from_bytes(text.encode()[:64], "little")))
        for first, last in windows:
            records.append((first, 0, RECORD_FREE, first, last, 0, 0))
        for cycle, beat, data, mask, source in expected:
            patch = self.patches.get(source)
            if patch:
                data, mask = patch(beat, data, mask)
            records.append((cycle, 3, RECORD_EXPECT, cycle, source, beat, data))
            if mask != (1 << 512) - 1:
                records.append((cycle, 4, RECORD_MASK, cycle, source, 0, mask))
        if self.figures:
            first = self.figures[0] + catalpa.LATENCY
            last = self.figures[1] + catalpa.LATENCY + 1
            records.append((first, 0, RECORD_FIGURES, first, last, 0, 0))
        records.append((end, 9, RECORD_END, end, 0, 0, 0))
        records.sort(key=lambda record: (record[0], record[1]))

        with open(path, "w") as output:
            output.write("// written by tests/cases/generate.py from the model in model/\n")
            for _, _, kind, cycle, aux, flags, data in records:
                output.write(f"{kind:02x}{cycle:08x}{aux & 0xFFFFFFFF:08x}{flags:02x}{data:0128x}\n")

        self.headers = headers
        self.expected = expected
        accepted = sum(1 for header in headers if header.accepted)
        dropped = sum(1 for header in headers if not header.accepted)
        return f"{self.name}: {end + 1} cycles, {accepted} headers accepted, {dropped} dropped, " \
               f"{len(expected)} beats"


def chunks(image):
    """Split an image into (word address, instructions) runs of up to seven words."""
    words = {}
    for slot, instruction in image.items():
        words.setdefault(slot // 2, [None, None])[slot % 2] = instruction
    result = []
    addresses = sorted(words)
    run = []
    for address in addresses:
        if run and (address != run[-1] + 1 or len(run) == PROGRAM_WORDS_PER_PACKET):
            result.append(run)
            run = []
        run.append(address)
    if run:
        result.append(run)
    packets = []
    for run in result:
        pairs = []
        for address in run:
            even, odd = words[address]
            pairs += [even if even is not None else 0, odd if odd is not None else 0]
        packets.append((run[0], pairs))
    return packets


class MapPlan:
    """The generator's own record of which ways it has filled."""

    def __init__(self, rng):
        self.random = rng
        self.used = {}

    def free_way(self, bucket):
        for way in range(catalpa.WAYS):
            if (bucket, way) not in self.used:
                return way
        return None

    def place(self, key, second=False):
        bucket = second_bucket(key) if second else first_bucket(key)
        way = self.free_way(bucket)
        if way is None:
            return None
        self.used[(bucket, way)] = key
        return bucket, way

    def take(self, bucket, way, key):
        self.used[(bucket, way)] = key

    def release(self, bucket, way):
        self.used.pop((bucket, way), None)
