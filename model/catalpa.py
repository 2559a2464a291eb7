"""Reference model of the catalpa block at its ports.

The model takes the input stream cycle by cycle and gives the output beats
with their cycles.  Cycle c is the one in which an input value is on the
port; the design samples it at the following rising edge.  An output beat in
cycle c is on the port after the rising edge that starts cycle c.
"""

from ebpf import MASK8, MASK32, MASK64, SLOTS, ModelError, DEFAULT_TIMING, execute

LATENCY = 80
SLOT_CYCLES = 64
WAYS = 4
BUCKETS = 256

CONTROL = 0x00
DEFAULT_VERDICT = 0x01
ENTRY = 0x08
ACCEPTED = 0x10
DROPPED = 0x11
DISCARDED = 0x12

KIND_PROGRAM = 0
KIND_MAP_SET = 1
KIND_MAP_CLEAR = 2
KIND_REGISTER_WRITE = 3
KIND_REGISTER_READ = 4

ACKNOWLEDGE = 0xFF

# cycles around a register access in which no drop or discard may fall
COUNTER_GUARD = 3
# cycles after acceptance in which a later map write may race a lookup
RACE_WINDOW = SLOT_CYCLES
# cycles that a program write needs before a reset may hit its core
PROGRAM_WRITE_CYCLES = 12


# map

def rotate_left(byte, amount):
    amount %= 8
    return ((byte << amount) | (byte >> (8 - amount))) & MASK8 if amount else byte


def first_bucket(key):
    result = 0
    for index in range(16):
        result ^= (key >> (8 * index)) & MASK8
    return result


def second_bucket(key):
    result = 0x5A
    for index in range(16):
        result ^= rotate_left((key >> (8 * index)) & MASK8, index % 8)
    return result


class Map:
    def __init__(self):
        self.ways = [[None] * WAYS for _ in range(BUCKETS)]

    def copy(self):
        other = Map()
        other.ways = [list(bucket) for bucket in self.ways]
        return other

    def set(self, bucket, way, key, value):
        self.ways[bucket][way] = (key, value)

    def clear(self, bucket, way):
        self.ways[bucket][way] = None

    def probe(self, bucket, key):
        for entry in self.ways[bucket]:
            if entry is not None and entry[0] == key:
                return entry[1]
        return None

    def lookup(self, key):
        value = self.probe(first_bucket(key), key)
        if value is None:
            value = self.probe(second_bucket(key), key)
        return 0 if value is None else value


# descriptor fields

def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


DESCRIPTOR_FIELDS = 0x7 | 0xFF << 32 | 0x7 << 40 | 0x7 << 60 | 1 << 63


def descriptor(program=0, address=0, count=0, kind=0, config=False, other=0):
    """Descriptor word; other gives the bits outside the fields that are set here."""
    return ((other & ~DESCRIPTOR_FIELDS & MASK64) | (program & 0x7) | (address & 0xFF) << 32
            | (count & 0x7) << 40 | (kind & 0x7) << 60 | int(config) << 63)


def words_to_bytes(words):
    data = bytearray()
    for word in words:
        data += (word & MASK64).to_bytes(8, "little")
    return bytes(data)


def bytes_to_words(data):
    return [int.from_bytes(data[8 * index:8 * index + 8], "little") for index in range(len(data) // 8)]


class Header:
    """One header found on the input stream, accepted or dropped."""

    def __init__(self, cycle, context):
        self.cycle = cycle
        self.context = bytes(context)
        self.accepted = False
        self.number = None
        self.core = None
        self.verdict = None
        self.output = None
        self.outcome = None
        self.lost_from = None
        self.label = None

    @property
    def word0(self):
        return int.from_bytes(self.context[0:8], "little")

    @property
    def is_config(self):
        return bool(self.word0 >> 63)

    @property
    def kind(self):
        return field(self.word0, 60, 3)


class Block:
    """Stream-level model of the block."""

    def __init__(self, cores=4, timing=DEFAULT_TIMING):
        self.cores = cores
        self.spacing = 64 // cores
        self.timing = timing
        self.programs = [[None] * SLOTS for _ in range(cores)]
        self.reset_state()

    def reset_state(self):
        self.map = Map()
        self.registers = {CONTROL: 0, DEFAULT_VERDICT: 0, ACCEPTED: 0, DROPPED: 0, DISCARDED: 0}
        for program in range(8):
            self.registers[ENTRY + program] = 0
        self.accepted = 0
        self.last_accepted = None
        self.last_by_core = [None] * self.cores
        self.pending = None

    # registers

    def read_register(self, address):
        return self.registers.get(address, 0)

    def write_register(self, address, value):
        if address == CONTROL:
            self.registers[address] = value & 0x1
        elif address == DEFAULT_VERDICT:
            self.registers[address] = value & 0xFF
        elif ENTRY <= address < ENTRY + 8:
            self.registers[address] = value & 0x1FF
        elif address in (ACCEPTED, DROPPED, DISCARDED):
            self.registers[address] = 0

    def count(self, address):
        self.registers[address] = (self.registers[address] + 1) & MASK32

    # stream

    def simulate(self, stream, end_cycle, allow_uncertain=(), timings=None):
        """Run the stream, a list of (rst_n, tvalid, tlast, data) per cycle.

        Returns the headers found, the expected beats as (cycle, tlast,
        data, mask, source cycle) and the windows (first, last) in which the
        output is not judged.  timings gives some headers, by cycle, bounds
        of their own in place of the block's.
        """
        self.header_timings = timings or {}
        self.headers = []
        self.free_windows = []
        self.map_writes = []
        self.counter_events = []
        self.register_accesses = []
        self.program_writes = []
        self.resets = []
        runs = []

        release = None
        previous_rst = 0
        for cycle in range(end_cycle + 1):
            rst_n, valid, last, data = stream[cycle] if cycle < len(stream) else (1, 0, 0, 0)
            if not rst_n:
                if previous_rst or cycle == 0:
                    self.assert_reset(cycle)
                previous_rst = 0
                if valid and cycle <= self.resets[-1] + 1:
                    raise ModelError(f"beat in cycle {cycle}, next to the edge that asserts reset")
                continue
            if not previous_rst:
                release = cycle
            previous_rst = 1
            if cycle < release + 4:
                self.pending = None
                continue
            self.take_beat(cycle, valid, last, data, runs)

        self.check_counter_guards()
        self.check_program_writes()
        for header in runs:
            if header.lost_from is None or header.cycle + LATENCY < header.lost_from:
                self.run_program(header, allow_uncertain)
        return self.headers, self.beats(), self.free_windows

    def assert_reset(self, cycle):
        self.resets.append(cycle)
        settle = 5 if cycle == 0 else 2
        self.free_windows.append((cycle, cycle + settle))
        for header in self.headers:
            if header.accepted and header.lost_from is None and header.cycle + LATENCY + 1 >= cycle:
                header.lost_from = cycle
        self.reset_state()

    def take_beat(self, cycle, valid, last, data, runs):
        pending = self.pending
        self.pending = None
        if valid and last:
            if pending is not None:
                context = pending[1].to_bytes(64, "little") + data.to_bytes(64, "little")
                self.header_found(Header(pending[0], context), runs)
            else:
                self.discard(cycle)
            return
        if pending is not None:
            self.discard(pending[0])
        if valid:
            self.pending = (cycle, data)

    def discard(self, cycle):
        self.count(DISCARDED)
        self.counter_events.append(cycle)

    def header_found(self, header, runs):
        self.headers.append(header)
        core = self.accepted % self.cores
        start = header.cycle
        taken = (self.last_accepted is None
                 or (start - self.last_accepted >= self.spacing
                     and (self.last_by_core[core] is None or start - self.last_by_core[core] >= SLOT_CYCLES)))
        if not taken:
            self.count(DROPPED)
            self.counter_events.append(start)
            return

        header.accepted = True
        header.number = self.accepted
        header.core = core
        self.last_accepted = start
        self.last_by_core[core] = start
        self.accepted += 1

        word0 = header.word0
        context = bytearray(header.context)
        if header.is_config:
            kind = header.kind
            address = field(word0, 32, 8)
            count = field(word0, 40, 3)
            words = bytes_to_words(header.context)
            if kind == KIND_PROGRAM:
                for index in range(count):
                    slot = 2 * ((address + index) % 256)
                    self.programs[core][slot] = words[2 * index + 1]
                    self.programs[core][slot + 1] = words[2 * index + 2]
                self.program_writes.append((start, core))
            elif kind == KIND_MAP_SET:
                key = words[2] << 64 | words[1]
                self.map.set(address, count & 0x3, key, words[3])
                self.map_writes.append((start, ("set", address, count & 0x3, key, words[3])))
            elif kind == KIND_MAP_CLEAR:
                self.map.clear(address, count & 0x3)
                self.map_writes.append((start, ("clear", address, count & 0x3)))
            elif kind == KIND_REGISTER_WRITE:
                if address in (ACCEPTED, DROPPED, DISCARDED):
                    self.register_accesses.append(start)
                self.write_register(address, words[1])
            elif kind == KIND_REGISTER_READ:
                self.register_accesses.append(start)
                context[8:16] = self.read_register(address).to_bytes(8, "little")
            header.verdict = ACKNOWLEDGE
            header.output = context
        else:
            header.run = bool(self.registers[CONTROL])
            header.default = self.registers[DEFAULT_VERDICT]
            header.entry = self.registers[ENTRY + field(word0, 0, 3)]
            header.memory = list(self.programs[core])
            header.map = self.map.copy()
            header.map_writes_before = len(self.map_writes)
            if header.run:
                runs.append(header)
            else:
                header.verdict = header.default
                header.output = context
        self.count(ACCEPTED)

    def check_counter_guards(self):
        for access in self.register_accesses:
            for event in self.counter_events:
                if abs(event - access) <= COUNTER_GUARD:
                    raise ModelError(
                        f"drop or discard in cycle {event} too close to the register access in cycle {access}")

    def check_program_writes(self):
        for start, core in self.program_writes:
            for reset in self.resets:
                if start <= reset < start + PROGRAM_WRITE_CYCLES:
                    raise ModelError(f"reset in cycle {reset} during the program write of cycle {start}")

    # programs

    def run_program(self, header, allow_uncertain):
        later = [write for start, write in self.map_writes[header.map_writes_before:]
                 if header.cycle < start <= header.cycle + RACE_WINDOW]
        maps = [header.map]
        for write in later:
            grown = []
            for base in maps:
                changed = base.copy()
                if write[0] == "set":
                    changed.set(*write[1:])
                else:
                    changed.clear(*write[1:])
                grown.append(changed)
            maps += grown

        def lookup(key):
            values = []
            for version in maps:
                value = version.lookup(key)
                if value not in values:
                    values.append(value)
            return values

        try:
            timing = self.header_timings.get(header.cycle, self.timing)
            outcome = execute(header.memory, header.entry, header.context, lookup, timing,
                              allow_uncertain=header.cycle in allow_uncertain)
        except ModelError as error:
            raise ModelError(f"header of cycle {header.cycle} on core {header.core}: {error}") from None
        header.outcome = outcome
        header.verdict = outcome.verdict if outcome.exited else header.default
        header.output = bytearray(outcome.context)

    # output

    def beats(self):
        result = []
        for header in self.headers:
            if not header.accepted or header.output is None:
                continue
            data = bytearray(header.output)
            data[2] = header.verdict
            data[3] = (data[3] & 0xF8) | header.core
            mask = bytearray(b"\xff" * 128)
            if header.outcome is not None:
                for place in header.outcome.uncertain:
                    mask[place] = 0
            mask[2] = 0xFF
            mask[3] |= 0x07
            for beat in range(2):
                if header.lost_from is not None and header.cycle + LATENCY + beat >= header.lost_from:
                    continue
                part = slice(64 * beat, 64 * beat + 64)
                result.append((header.cycle + LATENCY + beat, beat,
                               int.from_bytes(data[part], "little"),
                               int.from_bytes(mask[part], "little"),
                               header.cycle))
        result.sort()
        return result
