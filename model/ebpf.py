"""Instruction set of the catalpa cores: encoding, assembler and interpreter."""

import re

MASK8 = 0xFF
MASK32 = 0xFFFF_FFFF
MASK64 = 0xFFFF_FFFF_FFFF_FFFF

SLOTS = 512
CONTEXT_BYTES = 128
STACK_BYTES = 512
STACK_TOP = 0x400

FIRST_ISSUE = 7
LAST_ISSUE = 59
CONTEXT_STORE = 20

HELPER_KTIME = 5

ALU_CODES = {
    "add": 0x00, "sub": 0x10, "mul": 0x20, "div": 0x30, "or": 0x40,
    "and": 0x50, "lsh": 0x60, "rsh": 0x70, "neg": 0x80, "mod": 0x90,
    "xor": 0xA0, "mov": 0xB0, "arsh": 0xC0,
}

JUMP_CODES = {
    "jeq": 0x10, "jgt": 0x20, "jge": 0x30, "jset": 0x40, "jne": 0x50,
    "jsgt": 0x60, "jsge": 0x70, "jlt": 0xA0, "jle": 0xB0, "jslt": 0xC0,
    "jsle": 0xD0,
}

SIZE_CODES = {"w": 0x00, "h": 0x08, "b": 0x10, "dw": 0x18}
SIZE_BYTES = {0x00: 4, 0x08: 2, 0x10: 1, 0x18: 8}

CLASS_ALU = 0x04
CLASS_ALU64 = 0x07
CLASS_JMP = 0x05
CLASS_JMP32 = 0x06


MEMORY_KINDS = ("load", "store")
UNIT_KINDS = ("muldiv", "lookup")
ALU_KINDS = ("alu", "muldiv", "call")


class ModelError(Exception):
    """The stimulus asks for an outcome that the specification leaves open."""


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def encode(opcode, dst=0, src=0, offset=0, imm=0):
    return ((opcode & 0xFF)
            | (dst & 0xF) << 8
            | (src & 0xF) << 12
            | (offset & 0xFFFF) << 16
            | (imm & MASK32) << 32)


def decode(word):
    return (word & 0xFF,
            (word >> 8) & 0xF,
            (word >> 12) & 0xF,
            signed(word >> 16, 16),
            signed(word >> 32, 32))


# assembler

REGISTER = r"r(\d+)"
NUMBER = r"[-+]?(?:0x[0-9a-fA-F_]+|\d[\d_]*)"
MEMORY = r"\[\s*r(\d+)\s*(?:([-+])\s*(0x[0-9a-fA-F_]+|\d[\d_]*))?\s*\]"


def number(text):
    return int(text.replace("_", ""), 0)


def memory_operand(match_register, match_sign, match_value):
    offset = number(match_value) if match_value else 0
    if match_sign == "-":
        offset = -offset
    return int(match_register), offset


def assemble(text, base=0):
    """Assemble text into a list of 64-bit instructions placed at slot base.

    One instruction a line; ';' or '#' starts a comment; 'name:' defines a
    label.  Jump targets are labels or relative offsets written '+n' or '-n'.
    '.word VALUE' places a raw instruction.
    """
    lines = []
    labels = {}
    for raw in text.splitlines():
        line = re.split(r"[;#]", raw, maxsplit=1)[0].strip()
        while True:
            label = re.match(r"^([A-Za-z_]\w*):\s*(.*)$", line)
            if not label:
                break
            labels[label.group(1)] = base + len(lines)
            line = label.group(2).strip()
        if line:
            lines.append(line)

    def target(text, slot):
        if text in labels:
            return labels[text] - (slot + 1)
        if re.fullmatch(r"[-+]\d+", text):
            return int(text)
        raise ValueError(f"unknown jump target {text!r}")

    program = []
    for index, line in enumerate(lines):
        slot = base + index
        try:
            program.append(assemble_line(line, lambda name: target(name, slot)))
        except (ValueError, AttributeError) as error:
            raise ValueError(f"cannot assemble {line!r}: {error}") from None
    return program


def assemble_line(line, target):
    parts = line.split(None, 1)
    mnemonic = parts[0].lower()
    operands = [item.strip() for item in parts[1].split(",")] if len(parts) > 1 else []

    if mnemonic == ".word":
        return number(operands[0]) & MASK64
    if mnemonic == "exit":
        return encode(0x95)
    if mnemonic == "ktime":
        return encode(0x85, imm=HELPER_KTIME)
    if mnemonic == "call":
        return encode(0x85, imm=number(operands[0]))
    if mnemonic == "ja":
        return encode(0x05, offset=target(operands[0]))
    if mnemonic == "lookup":
        return encode(0xE5, int(re.fullmatch(REGISTER, operands[0]).group(1)),
                      int(re.fullmatch(REGISTER, operands[1]).group(1)))

    swap = re.fullmatch(r"(le|be|bswap)(16|32|64)", mnemonic)
    if swap:
        opcode = {"le": 0xD4, "be": 0xDC, "bswap": 0xD7}[swap.group(1)]
        dst = int(re.fullmatch(REGISTER, operands[0]).group(1))
        return encode(opcode, dst, imm=int(swap.group(2)))

    alu = re.fullmatch(r"([a-z]+?)(32)?", mnemonic)
    if alu and alu.group(1) in ALU_CODES:
        code = ALU_CODES[alu.group(1)]
        klass = CLASS_ALU if alu.group(2) else CLASS_ALU64
        dst = int(re.fullmatch(REGISTER, operands[0]).group(1))
        if code == 0x80:
            return encode(code | klass, dst)
        second = re.fullmatch(REGISTER, operands[1])
        if second:
            return encode(code | klass | 0x08, dst, int(second.group(1)))
        return encode(code | klass, dst, imm=number(operands[1]))

    jump = re.fullmatch(r"([a-z]+?)(32)?", mnemonic)
    if jump and jump.group(1) in JUMP_CODES:
        code = JUMP_CODES[jump.group(1)]
        klass = CLASS_JMP32 if jump.group(2) else CLASS_JMP
        dst = int(re.fullmatch(REGISTER, operands[0]).group(1))
        offset = target(operands[2])
        second = re.fullmatch(REGISTER, operands[1])
        if second:
            return encode(code | klass | 0x08, dst, int(second.group(1)), offset)
        return encode(code | klass, dst, offset=offset, imm=number(operands[1]))

    load = re.fullmatch(r"ldx(dw|w|h|b)", mnemonic)
    if load:
        dst = int(re.fullmatch(REGISTER, operands[0]).group(1))
        address = re.fullmatch(MEMORY, operands[1])
        src, offset = memory_operand(*address.groups())
        return encode(0x61 | SIZE_CODES[load.group(1)], dst, src, offset)

    store = re.fullmatch(r"(stx|st)(dw|w|h|b)", mnemonic)
    if store:
        address = re.fullmatch(MEMORY, operands[0])
        dst, offset = memory_operand(*address.groups())
        if store.group(1) == "stx":
            src = int(re.fullmatch(REGISTER, operands[1]).group(1))
            return encode(0x63 | SIZE_CODES[store.group(2)], dst, src, offset)
        return encode(0x62 | SIZE_CODES[store.group(2)], dst, 0, offset,
                      number(operands[1]))

    raise ValueError("unknown mnemonic")


# timing bounds

class Timing:
    """Bounds on issue cycles, used only to tell which outcomes are certain.

    The late bound issues one instruction a cycle in order and waits for
    every operand; multiplies and divides share one unit that takes a new
    operation only when the last has finished, and loads and stores share
    one memory port, held longer by an access that spans two words or
    wraps.  The latencies below are assumptions about the design, chosen to
    be generous; the first context store is placed a few cycles after the
    earliest cycle the specification allows.  The early bound issues two instructions every
    cycle from cycle 7, which no design can beat.

    With pairing set, the late bound issues the second instruction of a
    program word in the cycle of the first wherever the pairing rule of the
    specification holds and the second is ready then by the rules above.
    """

    def __init__(self, lookup_latency=12, load_latency=3, multiply_latency=10,
                 divide_latency=36, branch_penalty=3, access_cycles=3, split_access_cycles=6,
                 first_context_store=23, pairing=False):
        self.pairing = pairing
        self.lookup_latency = lookup_latency
        self.load_latency = load_latency
        self.multiply_latency = multiply_latency
        self.divide_latency = divide_latency
        self.branch_penalty = branch_penalty
        self.access_cycles = access_cycles
        self.split_access_cycles = split_access_cycles
        self.first_context_store = first_context_store


DEFAULT_TIMING = Timing()


class Outcome:
    def __init__(self, exited, verdict, context, steps, exit_cycle):
        self.exited = exited
        self.verdict = verdict
        self.context = bytes(context)
        self.uncertain = frozenset()
        self.steps = steps
        self.exit_cycle = exit_cycle


class Interpreter:
    """Runs one program on one packet, one instruction at a time."""

    def __init__(self, memory, entry, context, lookup, clock="early",
                 timing=DEFAULT_TIMING, choices=()):
        self.memory = memory
        self.pc = entry % SLOTS
        self.context = bytearray(context)
        self.stack = bytearray(STACK_BYTES)
        self.stack_written = [False] * STACK_BYTES
        self.registers = [0] * 11
        self.registers[10] = STACK_TOP
        self.lookup = lookup
        self.clock = clock
        self.timing = timing
        self.choices = list(choices)
        self.trace = []

        self.steps = 0
        self.early = FIRST_ISSUE
        self.late = FIRST_ISSUE - 1
        self.late_next = FIRST_ISSUE
        self.ready = [0] * 11
        self.unit_free = 0
        self.memory_free = 0
        self.previous = None
        self.lookups_out = []

    # register use

    def illegal(self):
        raise _Illegal()

    def check_registers(self, *numbers):
        for number_ in numbers:
            if number_ > 10:
                self.illegal()

    # timing

    def issue(self, sources, destination=None, unit=None, context_store=False, access=None, kind="alu"):
        early = FIRST_ISSUE + self.steps // 2
        if context_store:
            early = max(early, CONTEXT_STORE)
        late = self.late_next
        if self.timing.pairing and self.pairs(sources, destination, kind):
            late = self.previous[1]
        for register in sources:
            late = max(late, self.ready[register])
        if destination is not None:
            late = max(late, self.ready[destination])
        if unit is not None:
            late = max(late, self.unit_free)
        if access is not None:
            late = max(late, self.memory_free)
            self.memory_free = late + access
        if context_store:
            late = max(late, self.timing.first_context_store)
        self.early = early
        self.late = late
        self.late_next = late + 1
        self.previous = (self.pc, late, kind, destination)
        if kind == "lookup":
            self.lookups_out.append(late)
        if self.now() > LAST_ISSUE:
            raise _Overrun()
        return early, late

    def pairs(self, sources, destination, kind):
        """Whether the rule lets this instruction issue with the first of its word."""
        if self.previous is None or self.pc % 2 == 0 or self.previous[0] != self.pc - 1:
            return False
        _, cycle, first_kind, written = self.previous
        # call sits among the jumps, so a ktime first is not taken to pair
        if first_kind in ("jump", "call", "exit"):
            return False
        if written is not None and (written in sources or written == destination):
            return False
        if first_kind in MEMORY_KINDS and kind in MEMORY_KINDS:
            return False
        if first_kind in UNIT_KINDS and kind in UNIT_KINDS:
            return False
        # a lookup result can reach the core in any cycle up to its latency
        if kind in ALU_KINDS and any(start < cycle <= start + self.timing.lookup_latency
                                     for start in self.lookups_out):
            return False
        return True

    def access_cycles(self, address, size):
        if (address % 8) + size > 8:
            return self.timing.split_access_cycles
        return self.timing.access_cycles

    def taken(self):
        self.late_next = self.late + 1 + self.timing.branch_penalty

    def now(self):
        return self.early if self.clock == "early" else self.late

    def ready_after(self, register, latency):
        self.ready[register] = self.late + latency

    # memory

    def locate(self, address, size):
        address &= 0x3FF
        if address < 0x200:
            start = address % CONTEXT_BYTES
            return "context", [(start + index) % CONTEXT_BYTES for index in range(size)]
        start = address - 0x200
        return "stack", [(start + index) % STACK_BYTES for index in range(size)]

    def load(self, address, size):
        region, places = self.locate(address, size)
        value = 0
        for index, place in enumerate(places):
            if region == "context":
                byte = self.context[place]
            else:
                if not self.stack_written[place]:
                    raise ModelError(f"load of stack byte 0x{place:03x} before any store")
                byte = self.stack[place]
            value |= byte << (8 * index)
        return value

    def store(self, address, size, value):
        region, places = self.locate(address, size)
        for index, place in enumerate(places):
            byte = (value >> (8 * index)) & MASK8
            if region == "context":
                self.context[place] = byte
            else:
                self.stack[place] = byte
                self.stack_written[place] = True

    # lookups, with the choice among outcomes that the specification leaves open

    def map_lookup(self, key):
        candidates = self.lookup(key)
        position = len(self.trace)
        choice = self.choices[position] if position < len(self.choices) else 0
        self.trace.append((choice, len(candidates)))
        return candidates[choice]

    # main loop

    def run(self):
        try:
            while True:
                word = self.memory[self.pc]
                if word is None:
                    raise ModelError(f"instruction slot {self.pc} was never loaded")
                done = self.step(word)
                self.steps += 1
                if done is not None:
                    return done
        except (_Illegal, _Overrun):
            return self.finish(False, None)

    def finish(self, exited, verdict):
        return Outcome(exited, verdict, self.context, self.steps, self.now() if exited else None)

    def step(self, word):
        opcode, dst, src, offset, imm = decode(word)
        klass = opcode & 0x07
        if klass in (CLASS_ALU, CLASS_ALU64):
            self.alu(opcode, dst, src, imm)
        elif klass in (CLASS_JMP, CLASS_JMP32):
            return self.jump(opcode, dst, src, offset, imm)
        elif opcode in (0x61, 0x69, 0x71, 0x79):
            self.check_registers(dst, src)
            size = SIZE_BYTES[opcode & 0x18]
            address = (self.registers[src] + offset) & 0x3FF
            cycles = self.access_cycles(address, size)
            self.issue([src], dst, access=cycles, kind="load")
            self.registers[dst] = self.load(address, size)
            self.ready_after(dst, self.timing.load_latency + cycles)
        elif opcode in (0x63, 0x6B, 0x73, 0x7B, 0x62, 0x6A, 0x72, 0x7A):
            is_register = opcode & 0x01
            if is_register:
                self.check_registers(dst, src)
                value = self.registers[src]
                sources = [dst, src]
            else:
                self.check_registers(dst)
                value = imm & MASK64
                sources = [dst]
            address = (self.registers[dst] + offset) & 0x3FF
            size = SIZE_BYTES[opcode & 0x18]
            self.issue(sources, context_store=address < 0x200, access=self.access_cycles(address, size),
                       kind="store")
            self.store(address, size, value)
        else:
            self.illegal()
        self.pc = (self.pc + 1) % SLOTS
        return None

    def alu(self, opcode, dst, src, imm):
        wide = (opcode & 0x07) == CLASS_ALU64
        code = opcode & 0xF0
        use_source = bool(opcode & 0x08)
        if code in (0xE0, 0xF0):
            self.illegal()
        if code == 0x80 and use_source:
            self.illegal()
        if code == 0xD0:
            if opcode not in (0xD4, 0xDC, 0xD7) or imm not in (16, 32, 64):
                self.illegal()
            use_source = False
        if use_source:
            self.check_registers(dst, src)
        else:
            self.check_registers(dst)

        unit = None
        latency = 1
        if code == 0x20:
            unit, latency = "multiply", self.timing.multiply_latency
        elif code in (0x30, 0x90):
            unit, latency = "divide", self.timing.divide_latency
        sources = [dst] if code != 0xB0 else []
        if use_source:
            sources.append(src)
        self.issue(sources, dst, unit, kind="alu" if unit is None else "muldiv")
        if unit is not None:
            self.unit_free = self.late + latency
        self.ready_after(dst, latency)

        value = self.registers[dst]
        operand = self.registers[src] if use_source else imm & MASK64
        self.registers[dst] = alu_result(code, opcode, wide, value, operand, imm)

    def jump(self, opcode, dst, src, offset, imm):
        code = opcode & 0xF0
        use_source = bool(opcode & 0x08)
        wide = (opcode & 0x07) == CLASS_JMP

        if code == 0x00:
            if opcode != 0x05:
                self.illegal()
            self.issue([], kind="jump")
            self.taken()
            self.pc = (self.pc + 1 + offset) % SLOTS
            return None
        if code == 0x80:
            if opcode != 0x85 or imm != HELPER_KTIME:
                self.illegal()
            self.issue([], 0, kind="call")
            self.registers[0] = self.now()
            self.ready_after(0, 1)
            self.pc = (self.pc + 1) % SLOTS
            return None
        if code == 0x90:
            if opcode != 0x95:
                self.illegal()
            self.issue([0], kind="exit")
            return self.finish(True, self.registers[0] & MASK8)
        if code == 0xE0:
            if opcode != 0xE5:
                self.illegal()
            self.check_registers(dst, src)
            self.issue([dst, src], dst, kind="lookup")
            key = (self.registers[dst] << 64) | self.registers[src]
            self.registers[dst] = self.map_lookup(key) & MASK64
            self.ready_after(dst, self.timing.lookup_latency)
            self.pc = (self.pc + 1) % SLOTS
            return None
        if code == 0xF0:
            self.illegal()

        if use_source:
            self.check_registers(dst, src)
            self.issue([dst, src], kind="jump")
            right = self.registers[src]
        else:
            self.check_registers(dst)
            self.issue([dst], kind="jump")
            right = imm & MASK64
        left = self.registers[dst]
        bits = 64 if wide else 32
        if condition(code, left, right, bits):
            self.taken()
            self.pc = (self.pc + 1 + offset) % SLOTS
        else:
            self.pc = (self.pc + 1) % SLOTS
        return None


class _Illegal(Exception):
    pass


class _Overrun(Exception):
    pass


def alu_result(code, opcode, wide, value, operand, imm):
    bits = 64 if wide else 32
    mask = (1 << bits) - 1
    left = value & mask
    right = operand & mask

    if code == 0x00:
        result = left + right
    elif code == 0x10:
        result = left - right
    elif code == 0x20:
        result = left * right
    elif code == 0x30:
        result = left // right if right else 0
    elif code == 0x40:
        result = left | right
    elif code == 0x50:
        result = left & right
    elif code == 0x60:
        result = left << (right & (bits - 1))
    elif code == 0x70:
        result = left >> (right & (bits - 1))
    elif code == 0x80:
        result = -left
    elif code == 0x90:
        result = left % right if right else left
    elif code == 0xA0:
        result = left ^ right
    elif code == 0xB0:
        result = right
    elif code == 0xC0:
        result = signed(left, bits) >> (right & (bits - 1))
    else:
        width = imm
        low = value & ((1 << width) - 1)
        if opcode == 0xD4:
            return low
        return int.from_bytes(low.to_bytes(width // 8, "little"), "big")
    return result & mask


def condition(code, left, right, bits):
    mask = (1 << bits) - 1
    left &= mask
    right &= mask
    signed_left = signed(left, bits)
    signed_right = signed(right, bits)
    return {
        0x10: left == right,
        0x20: left > right,
        0x30: left >= right,
        0x40: (left & right) != 0,
        0x50: left != right,
        0x60: signed_left > signed_right,
        0x70: signed_left >= signed_right,
        0xA0: left < right,
        0xB0: left <= right,
        0xC0: signed_left < signed_right,
        0xD0: signed_left <= signed_right,
    }[code]


def execute(memory, entry, context, lookup, timing=DEFAULT_TIMING, allow_uncertain=False):
    """Run a program under every outcome left open, and return the one result.

    The program runs once with every instruction at its early bound and once
    at its late bound (ktime included), and with every combination of the
    lookup values that a race allows.  All runs must agree.  Where
    allow_uncertain is set, context bytes on which they disagree are
    returned as uncertain instead.
    """
    outcomes = []
    for clock in ("early", "late"):
        pending = [[]]
        while pending:
            choices = pending.pop()
            interpreter = Interpreter(memory, entry, context, lookup, clock, timing, choices)
            outcomes.append(interpreter.run())
            trace = interpreter.trace
            for position in range(len(choices), len(trace)):
                for alternative in range(1, trace[position][1]):
                    pending.append([taken for taken, _ in trace[:position]] + [alternative])

    first = outcomes[0]
    ends = {(outcome.exited, outcome.verdict) for outcome in outcomes}
    uncertain = set()
    for outcome in outcomes[1:]:
        uncertain |= {place for place in range(CONTEXT_BYTES) if outcome.context[place] != first.context[place]}
    if len(ends) != 1 or (uncertain and not allow_uncertain):
        summary = "; ".join(sorted({f"exited={outcome.exited} verdict={outcome.verdict} cycle={outcome.exit_cycle}"
                                    for outcome in outcomes}))
        words = sorted({place // 8 for place in uncertain})
        raise ModelError(f"outcome depends on timing or a race: {summary}; context words {words}")
    context = bytearray(first.context)
    for place in uncertain:
        context[place] = 0
    result = Outcome(first.exited, first.verdict, context, first.steps,
                     max(outcome.exit_cycle or 0 for outcome in outcomes))
    result.uncertain = frozenset(uncertain)
    return result
