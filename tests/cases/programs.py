"""Program texts used by the cases."""

from ebpf import ALU_CODES, JUMP_CODES, encode, signed

EDGE_VALUES = [
    0, 1, 2, 0x7F, 0x80, 0xFF, 0x7FFF_FFFF, 0x8000_0000, 0xFFFF_FFFF, 0x1_0000_0000,
    0x1_0000_0001, 0x7FFF_FFFF_FFFF_FFFF, 0x8000_0000_0000_0000, 0xFFFF_FFFF_FFFF_FFFF,
    0xFFFF_FFFF_0000_0000, 0x0123_4567_89AB_CDEF, 0xFEDC_BA98_7654_3210,
]

EDGE_IMMEDIATES = [0, 1, -1, 2, 31, 32, 63, 64, 0x7FFF_FFFF, -0x8000_0000, 0x1234_5678, -0x1234_5678]


def edge_value(rng):
    if rng.random() < 0.4:
        return rng.choice(EDGE_VALUES)
    return rng.getrandbits(64)


def edge_immediate(rng):
    if rng.random() < 0.5:
        return rng.choice(EDGE_IMMEDIATES)
    return signed(rng.getrandbits(32), 32)


def workload_loop(rng, source, values):
    """An endless loop: three chained lookups, independent ALU pairs, and
    loads and stores on the stack and the context.  Context stores come
    before the loop, so the packet leaves with a known context."""
    mark = rng.getrandbits(31)
    shift = 1 + rng.randrange(5)
    return f"""
        ldxdw r2, [r1+8]
        ldxdw r3, [r1+16]
        ldxw r4, [r1+28]
        mov r6, {values[0]}
        mov r7, {values[3]}
        mov r8, {values[5]}
        mov r9, {source}
        mov r5, 1
        stxdw [r10-8], r2
        stxdw [r1+120], r3
        stw [r1+100], {mark}
    loop:
        lookup r6, r9
        add r2, 1
        xor r3, r4
        lookup r7, r9
        sub r4, 3
        or r5, 0x10
        lookup r8, r9
        add32 r2, r3
        rsh r3, {shift}
        ldxdw r0, [r1+24]
        ldxdw r4, [r10-8]
        xor r3, 0x5a5a
        lsh r2, 3
        mul r5, 7
        add r0, r2
        and r4, r3
        stxdw [r10-16], r2
        stxdw [r10-24], r3
        ldxw r2, [r1+40]
        arsh r3, 2
        sub32 r0, r4
        or r2, r5
        ja loop
    """


WORKLOAD_CHAINS = ["r0", "r5", "r6", "r7", "r8"]
WORKLOAD_LOOKUP_GAPS = [3, 3, 3, 3, 3, 4]
WORKLOAD_CONTEXT_STORES = [("stdw [r1+104]", 0x3C5A_A5C3), ("stw [r1+116]", -0x0F1E_2D3C)]


def workload_stream(rng, source, chains, phase):
    """Straight code that fills both lanes in every issue cycle: an ALU
    operation on r2 or a load or store in lane 0, and a load, a store or a
    lookup in lane 1, with one memory access a cycle.  Lane 1 holds no ALU
    operation, because a lookup result takes its write port.  The lookups
    follow one closed chain per register of WORKLOAD_CHAINS (key {v[i],
    source} gives v[i+1]), a lookup every three or four cycles from cycle
    10 + phase.  Loads go to r3 and r4 in turn.  Accesses stay on the stack
    until the header copy ends, and every context store writes one of two
    constants, so the packet leaves with the same context whatever number
    of pairs issued."""
    lookups = set()
    cycle = 10 + phase
    while cycle <= 59:
        lookups.add(cycle)
        cycle += WORKLOAD_LOOKUP_GAPS[len(lookups) % len(WORKLOAD_LOOKUP_GAPS)]

    setup = [("r9", source)] + [(register, chain[0]) for register, chain in zip(WORKLOAD_CHAINS, chains)]
    set_at = {}
    ready = {"r2": 0, "r3": 0, "r4": 0, "r9": 0}
    stored = []
    first_stores = list(WORKLOAD_CONTEXT_STORES)
    memory_turn = 0
    load_turn = 0
    lookup_turn = 0
    lines = []

    def alu():
        if setup:
            register, value = setup.pop(0)
            set_at[register] = now
            return f"mov {register}, {value}"
        sources = [name for name in ("r2", "r3", "r4", "r9") if ready[name] <= now]
        operation = rng.choice(["add", "sub", "xor", "or", "and", "add32", "xor32", "sub32", "lsh", "rsh", "arsh",
                                "bswap64", "neg"])
        if operation == "bswap64":
            return "bswap64 r2"
        if operation == "neg":
            return "neg r2"
        if operation in ("lsh", "rsh", "arsh"):
            return f"{operation} r2, {rng.choice(sources) if rng.random() < 0.3 else rng.randrange(64)}"
        if rng.random() < 0.6:
            return f"{operation} r2, {rng.choice(sources)}"
        return f"{operation} r2, {signed(rng.getrandbits(32), 32)}"

    def memory(lane):
        nonlocal memory_turn, load_turn
        # both constants are stored first, inside the late bound's reach
        if now >= 20 and first_stores:
            place, value = first_stores.pop(0)
            return f"{place}, {value}"
        kinds = ["stack store", "stack store", "stack load"] if now < 20 else \
            ["context load", "stack store", "context store", "stack load"]
        kind = kinds[memory_turn % len(kinds)]
        memory_turn += 1
        if kind == "stack load" and not stored:
            kind = "stack store"
        target = ["r3", "r4"][load_turn % 2]
        if kind.endswith("load") and ready[target] > now:
            kind = "stack store"
        if kind.endswith("load"):
            load_turn += 1
            ready[target] = now + 3
            if kind == "stack load":
                return f"ldxdw {target}, [r10-{rng.choice(stored)}]"
            size, step = rng.choice([("dw", 8), ("w", 4), ("h", 2), ("b", 1)])
            return f"ldx{size} {target}, [r1+{8 + step * rng.randrange(120 // step)}]"
        if kind == "context store":
            place, value = WORKLOAD_CONTEXT_STORES[memory_turn // 4 % 2]
            return f"{place}, {value}"
        offset = 8 * (1 + rng.randrange(16))
        if offset not in stored:
            stored.append(offset)
        values = [name for name in ("r3", "r4") + (("r2",) if lane == 0 else ()) if ready[name] <= now]
        if not values:
            return f"stdw [r10-{offset}], {signed(rng.getrandbits(32), 32)}"
        return f"stxdw [r10-{offset}], {rng.choice(values)}"

    for now in range(7, 63):
        if now in lookups:
            register = WORKLOAD_CHAINS[lookup_turn % len(WORKLOAD_CHAINS)]
            lookup_turn += 1
            if now - set_at.get(register, now) < 2 or now - set_at.get("r9", now) < 2:
                raise ValueError(f"lookup on {register} in cycle {now} comes before its key is set")
            lines += [memory(0), f"lookup {register}, r9"]
        else:
            lines += [alu(), memory(1)]
    return "\n".join(lines + ["spin:", "ja spin"]) + "\n"


# lookups

FIRST_ISSUE = """
    ktime
    mov r6, r0
    stxdw [r1+8], r6
    mov r0, r6
    exit
"""

# key in words 2 and 3, expected value in word 4; the verdict is 1 when the
# value is right and the reader issued within 12 cycles of the lookup.  The
# first ktime shares a program word with the lookup and the second with the
# reader, so their difference is never less than the reader's distance from
# the lookup, and equals it when both pairs issue together.
BOUND = """
    ldxdw r2, [r1+16]
    ldxdw r3, [r1+24]
    ldxdw r4, [r1+32]
    mov r8, r2
    ktime
    lookup r2, r3
    mov r6, r0
    mov r9, r3
    mov r7, r2
    ktime
    sub r0, r6
    stxdw [r1+40], r7
    jgt r0, 12, slow
    jne r7, r4, wrong
    mov r0, 1
    exit
slow:
    or r0, 0x80
    exit
wrong:
    mov r0, 2
    exit
"""

# keys in words 2 to 7, values to words 10 to 12
THREE_LOOKUPS = """
    ldxdw r2, [r1+16]
    ldxdw r3, [r1+24]
    ldxdw r4, [r1+32]
    ldxdw r5, [r1+40]
    ldxdw r6, [r1+48]
    ldxdw r7, [r1+56]
    lookup r2, r3
    lookup r4, r5
    lookup r6, r7
    stxdw [r1+80], r2
    stxdw [r1+88], r4
    stxdw [r1+96], r6
    mov r0, r2
    xor r0, r4
    xor r0, r6
    exit
"""

# later writes of a lookup's destination and key registers must win over
# it; keys in words 2 to 5 and {word 6, word 6}
HAZARDS = """
    ldxdw r2, [r1+16]
    ldxdw r3, [r1+24]
    ldxdw r4, [r1+32]
    ldxdw r5, [r1+40]
    ldxdw r6, [r1+48]
    lookup r2, r3
    lookup r4, r5
    lookup r6, r6
    mov r3, 7
    mov r2, 9
    mov r4, r3
    add r6, 1
    stxdw [r1+80], r2
    stxdw [r1+88], r3
    stxdw [r1+96], r4
    stxdw [r1+104], r6
    mov r0, r6
    exit
"""

# exit while a lookup and a divide are still out
EXIT_IN_FLIGHT = """
    ldxdw r2, [r1+16]
    ldxdw r3, [r1+24]
    ldxdw r4, [r1+32]
    ldxdw r5, [r1+40]
    div r4, r5
    lookup r2, r3
    mov r0, 0x66
    exit
"""

# every register as a program starts: word 1 early, word 2 late, verdict 0x42
CLEAN_START = """
    mov r0, r1
    or r0, r2
    or r0, r3
    or r0, r4
    or r0, r5
    or r0, r6
    or r0, r7
    or r0, r8
    or r0, r9
    mov r6, r10
    xor r6, 0x400
    or r0, r6
    stxdw [r1+8], r0
    mov r7, r0
wait:
    ktime
    jlt r0, 36, wait
    mov r0, r2
    or r0, r3
    or r0, r4
    or r0, r5
    or r0, r6
    or r0, r8
    or r0, r9
    stxdw [r1+16], r0
    or r0, r7
    jne r0, 0, dirty
    mov r0, 0x42
    exit
dirty:
    mov r0, 0x99
    exit
"""


def forwarded_keys(a, b, c, d):
    """Lookups whose key registers an alu wrote just before, in the same
    program word or in the word before, from either lane.  Keys {word 2,
    word 3}, {a, b}, {word 2, b}, {c, word 3} and {d, word 2}, the values
    to words 10 to 14."""
    return f"""
        ldxdw r6, [r1+16]
        ldxdw r7, [r1+24]
        mov r2, r6
        lookup r2, r7
        mov r3, {a}
        mov r4, {b}
        lookup r3, r4
        add r5, 1
        mov r0, r6
        add r5, 1
        lookup r0, r4
        add r5, 1
        add r5, 1
        mov r8, {c}
        lookup r8, r7
        add r5, 1
        mov r9, {d}
        add r5, 1
        add r5, 1
        lookup r9, r6
        stxdw [r1+80], r2
        stxdw [r1+88], r3
        stxdw [r1+96], r0
        stxdw [r1+104], r8
        stxdw [r1+112], r9
        mov r0, r5
        exit
    """


# the first instructions of the program write registers and look up keys
# built from them and from the registers as the program starts: {imm, 0x400},
# {0, 0} and {0x400, 0x400}
def start_lookups(high):
    return f"""
        mov r2, {high}
        lookup r2, r10
        lookup r0, r1
        mov r3, r10
        lookup r3, r10
        stxdw [r1+8], r2
        stxdw [r1+16], r0
        stxdw [r1+24], r3
        exit
    """


def lookup_burst(highs, order, spacers=()):
    """Back-to-back lookups of {highs[i], r10} into register order[i], each
    result stored to context word 1+i; verdict from the r0 result.  Every
    register but r10 can take a result, so the stores go through r10.  A
    spacer (a jump that is never taken) goes before a lookup for every time
    that its position is listed."""
    lines = [f"mov r{register}, {high}" for high, register in zip(highs, order)]
    for index, register in enumerate(order):
        lines += ["jeq r10, 0, +0"] * spacers.count(index)
        lines.append(f"lookup r{register}, r10")
    for index, register in enumerate(order):
        lines.append(f"stxdw [r10-{0x400 - 8 - 8 * index}], r{register}")
    if 0 not in order:
        lines.append("mov r0, 0x3b")
    lines.append("exit")
    return "\n".join(lines)


# lookups of the four ways of two buckets: word 1 and word 2 hold the high
# halves of the way 0 keys, the low half is r10 (0x400), and way w adds
# w * 0x010100 to the high half, which keeps the bucket.  The values are
# folded into r0, stored to word 3 and given as the verdict.
WAY_SWEEP = """
    ldxdw r8, [r1+8]
    ldxdw r9, [r1+16]
    mov r0, r8
    mov r2, r8
    add r2, 0x010100
    mov r3, r8
    add r3, 0x020200
    mov r4, r8
    add r4, 0x030300
    mov r5, r9
    mov r6, r9
    add r6, 0x010100
    mov r7, r9
    add r7, 0x020200
    mov r8, r9
    add r8, 0x030300
    lookup r0, r10
    lookup r2, r10
    lookup r3, r10
    lookup r4, r10
    lookup r5, r10
    lookup r6, r10
    lookup r7, r10
    lookup r8, r10
    xor r0, r2
    xor r0, r3
    xor r0, r4
    xor r0, r5
    xor r0, r6
    xor r0, r7
    xor r0, r8
    stxdw [r1+24], r0
    exit
"""


# overruns

def overrun_in_flight(divide_at, lookup_at):
    """Overrun with a divide started near divide_at and lookups and a
    multiply near lookup_at; keys in words 2, 3 and 6, 7, divide operands in
    words 4 and 5."""
    return f"""
        ldxdw r6, [r1+16]
        ldxdw r7, [r1+24]
        ldxdw r8, [r1+32]
        ldxdw r9, [r1+40]
        ldxdw r2, [r1+48]
        ldxdw r3, [r1+56]
        stdw [r1+64], 0x1234
    first:
        ktime
        jlt r0, {divide_at}, first
        div r8, r9
    second:
        ktime
        jlt r0, {lookup_at}, second
        mul r9, r9
        lookup r6, r7
        lookup r2, r3
        lookup r4, r4
    end:
        ja end
    """


def exit_after(cycle, verdict):
    """Exit once ktime has reached cycle."""
    return f"""
    wait:
        ktime
        jlt r0, {cycle}, wait
        mov r0, {verdict}
        exit
    """


OVERRUN_ILLEGAL = """
    ldxdw r6, [r1+16]
    ldxdw r7, [r1+24]
    ldxdw r8, [r1+32]
    ldxdw r9, [r1+40]
    stdw [r1+64], 0x5678
    div r8, r9
    lookup r6, r7
    mul r9, r9
    .word 0x0000000000000018
    mov r0, 0x55
    exit
"""

# key in words 2 and 3, dividend in word 4
DIVIDE_AND_LOOKUP = """
    ldxdw r8, [r1+32]
    mov r9, 0x1234567
    div r8, r9
    ldxdw r2, [r1+16]
    ldxdw r3, [r1+24]
    lookup r2, r3
    stxdw [r1+48], r2
    stxdw [r1+56], r8
    mov r0, r8
    exit
"""


# stale lookups

def flush_overrun(highs, start):
    """From cycle start until the budget ends, lookups of {R, r10} into r2,
    r4, r6, r7, r8 and r9 in turn, R starting at highs[i] and then taking
    each result, so that a lookup waits only for the last one of its own
    register."""
    registers = (2, 4, 6, 7, 8, 9)
    lines = [f"mov r{register}, {high}" for register, high in zip(registers, highs)]
    lines += ["wait:", "ktime", f"jlt r0, {start}, wait", "loop:"]
    lines += [f"lookup r{register}, r10" for register in registers]
    lines.append("ja loop")
    return "\n".join(lines)


def flush_follower(first, second):
    """Lookups of {first, r10} into r2 and {second, r10} into r4 at the
    first issue cycles, read at once and again after cycle 40.  The values
    go to words 1 to 4 and their XOR is the verdict."""
    return f"""
        mov r2, {first}
        mov r4, {second}
        lookup r2, r10
        lookup r4, r10
        mov r5, r2
        xor r5, r4
        stxdw [r1+8], r2
        stxdw [r1+16], r4
    wait:
        ktime
        jlt r0, 40, wait
        stxdw [r1+24], r2
        stxdw [r1+32], r4
        mov r0, r5
        exit
    """


# configuration

def version(marker, verdict):
    """Four instructions that mark the context and exit."""
    return f"""
        stdw [r1+8], {marker}
        mov r0, {verdict}
        exit
        exit
    """


# keys in words 2, 3 and 4, 5; values to words 6 and 7
TWO_LOOKUPS = """
    ldxdw r2, [r1+16]
    ldxdw r3, [r1+24]
    ldxdw r4, [r1+32]
    ldxdw r5, [r1+40]
    lookup r2, r3
    lookup r4, r5
    stxdw [r1+48], r2
    stxdw [r1+56], r4
    mov r0, r2
    add r0, r4
    exit
"""


# two lookups of the key in words 2 and 3 while its way is rewritten; the
# verdict is 1 when each saw the old (word 4) or the new (word 5) value
RACE = """
    ldxdw r2, [r1+16]
    ldxdw r3, [r1+24]
    ldxdw r6, [r1+32]
    ldxdw r7, [r1+40]
    mov r4, r2
    mov r5, r3
    lookup r2, r3
wait:
    ktime
    jlt r0, 24, wait
    lookup r4, r5
    mov r0, 1
    jeq r2, r6, second
    jeq r2, r7, second
    mov r0, 2
second:
    jeq r4, r6, done
    jeq r4, r7, done
    mov r0, 2
done:
    exit
"""


# context and memory

# loads half of the header words in the first cycles, then rewrites part of
# the context
def early_loads(first):
    base = 64 * first
    return f"""
        ldxdw r0, [r1+{base}]
        ldxdw r2, [r1+{base + 8}]
        ldxdw r3, [r1+{base + 16}]
        ldxdw r4, [r1+{base + 24}]
        ldxdw r5, [r1+{base + 32}]
        ldxdw r6, [r1+{base + 40}]
        ldxdw r7, [r1+{base + 48}]
        ldxdw r8, [r1+{base + 56}]
        xor r0, r2
        xor r3, r4
        xor r5, r6
        xor r7, r8
        xor r0, r3
        xor r5, r7
        xor r0, r5
        stxdw [r1+{64 - base + 8 * first}], r0
        stxdw [r1+{8 + 8 * first}], r0
        exit
    """


# slot 59: stores of ktime near the end of the budget, as late as the core
# can issue them
LATE_STORES = """
wait:
    ktime
    jlt r0, 40, wait
""" + """
    ktime
    stxdw [r1+0], r0
    stxdw [r1+8], r0
""" * 18 + """
end:
    ja end
"""

UNALIGNED = ["""
    ldxdw r2, [r1+3]
    ldxdw r3, [r1+61]
    ldxdw r4, [r1+125]
    stxdw [r1+8], r2
    stxdw [r1+16], r3
    stxdw [r1+24], r4
    mov r0, r4
    exit
""", """
    ldxw r5, [r1+127]
    ldxh r6, [r1+0x1ff]
    ldxdw r7, [r1+0x17d]
    stxdw [r1+32], r5
    stxdw [r1+40], r6
    stxdw [r1+48], r7
    mov r0, r7
    exit
""", """
    ldxdw r8, [r1+88]
    stxdw [r1+124], r8
    stxw [r1+0x17e], r8
    sth [r1+0x1ff], -2
    stxh [r1+61], r8
    mov r0, r8
    exit
""", """
    ldxdw r8, [r1+88]
    stxdw [r10-3], r8
    ldxw r9, [r10-0x200]
    ldxdw r2, [r10-3]
    ldxb r3, [r10-1]
    stxdw [r1+56], r9
    stxdw [r1+64], r2
    stxb [r1+75], r3
    mov r0, r2
    exit
"""]

STACK = ["""
    ldxdw r2, [r1+8]
    ldxdw r3, [r1+16]
    stxdw [r10-8], r2
    stxdw [r10-16], r3
    stxw [r10-20], r2
    stxh [r10-22], r3
    stxb [r10-23], r2
    stb [r10-24], 0x5c
    mov r4, r10
    sub r4, 24
    ldxdw r5, [r4+0]
    ldxdw r6, [r4+8]
    stxdw [r1+24], r5
    stxdw [r1+32], r6
    mov r0, r5
    exit
""", """
    ldxdw r3, [r1+16]
    sth [r10-512], -1
    stw [r10-510], 0x12345678
    sth [r10-506], 0x55
    ldxdw r7, [r10-512]
    mov r8, 0x300
    stxdw [r8+0], r3
    ldxdw r9, [r8+0]
    stxdw [r1+40], r7
    mov r0, r9
    exit
""", """
    ldxdw r9, [r1+16]
    mov r10, 0x208
    stxdw [r10+0], r9
    stdw [r10-8], -7
    ldxdw r0, [r10-0x8]
    stxdw [r1+48], r0
    ldxw r0, [r10+4]
    exit
"""]


STORE_THEN_LOAD = """
    ldxdw r2, [r1+8]
    stxdw [r1+24], r2
    ldxdw r3, [r1+20]
    stxw [r1+44], r3
    ldxb r4, [r1+45]
    stxdw [r1+48], r4
    mov r0, r3
    exit
"""


def wide_address(high):
    """Addresses are the low ten bits of the sum."""
    return f"""
        mov r2, {high}
        lsh r2, 32
        or r2, 0x208
        ldxdw r3, [r1+8]
        stxdw [r2-8], r3
        ldxdw r4, [r2-8]
        mov r5, -8
        stxdw [r5+0], r4
        ldxdw r6, [r5+0]
        stxdw [r1+16], r6
        ldxdw r7, [r1-1016]
        stxdw [r1+24], r7
        mov r0, r6
        exit
    """


# instruction coverage

def alu_group(operations, wide, register_form, immediates):
    """Each operation on word 1 with word 2 or an immediate as operand; the
    results go to words 3 and up."""
    lines = ["ldxdw r2, [r1+8]", "ldxdw r3, [r1+16]"]
    suffix = "" if wide else "32"
    for index, name in enumerate(operations):
        lines.append("mov r4, r2")
        if name == "neg":
            lines.append(f"neg{suffix} r4")
        elif register_form:
            lines.append(f"{name}{suffix} r4, r3")
        else:
            lines.append(f"{name}{suffix} r4, {immediates[index % len(immediates)]}")
        lines.append(f"stxdw [r1+{24 + 8 * index}], r4")
    lines += ["mov r0, r4", "exit"]
    return "\n".join(lines)


def divide(name, wide, register_form, immediate=0):
    suffix = "" if wide else "32"
    operand = "r3" if register_form else str(immediate)
    return f"""
        ldxdw r2, [r1+8]
        ldxdw r3, [r1+16]
        {name}{suffix} r2, {operand}
        stxdw [r1+24], r2
        mov r0, r2
        exit
    """


def muldiv_hazards(steps, wide, operand_value=None):
    """Multiplies, divides and modulos with word 1 and word 2 as operands,
    each followed by one of: a reader ("read"), an independent instruction
    and a reader ("later"), an alu write of its register ("write") or of
    its operand ("operand"), a load into it ("load"), or exit with it as r0
    ("exit").  A step is (name, result register, operand register,
    follower); the registers and the readers' results go to words 3 and
    up.  An operand value, where given, replaces word 2 and saves a load."""
    suffix = "" if wide else "32"
    lines = []
    place = 24
    for name, result, operand, follower in steps:
        if operand_value is None:
            lines += [f"ldxdw r{result}, [r1+8]", f"ldxdw r{operand}, [r1+16]"]
        else:
            lines += [f"mov r{operand}, {operand_value}", f"ldxdw r{result}, [r1+8]"]
        lines.append(f"{name}{suffix} r{result}, r{operand}")
        if follower == "exit":
            return "\n".join(lines + ["exit"])
        if follower == "read":
            lines.append(f"mov r4, r{result}")
        elif follower == "later":
            lines += [f"mov r4, r{operand}", f"add r4, r{result}"]
        elif follower == "write":
            lines.append(f"mov{suffix} r{result}, r{operand}")
        elif follower == "operand":
            lines.append(f"mov r{operand}, 5")
        elif follower == "load":
            lines.append(f"ldxw r{result}, [r1+20]")
        lines.append(f"stxdw [r1+{place}], r{result}")
        place += 8
        if follower in ("read", "later"):
            lines.append(f"stxdw [r1+{place}], r4")
            place += 8
    return "\n".join(lines + ["mov r0, r4", "exit"])


def pairing(high, values):
    """Words that the pairing rule issues in one cycle each, timed by ktime:
    stores with a second instruction that reads their base register, and
    multiplies and a lookup with an independent second instruction.  The
    first ktime ends a pair and the second starts a word, so the 26 words
    between them take 27 cycles, and each word that a core splits adds
    one.  Multiplies are 12 cycles apart, and stores 3.  Verdict 1 within
    27 cycles, else 0x80 with the difference."""
    a, b, c, d = values
    return f"""
        mov r4, {a}
        mov r5, {b}
        mov r2, {high}
        ktime
        mul r4, r5
        mov r6, r0
        stxdw [r10-8], r5
        mov r3, r10
        add r0, r5
        add r3, 0x11
        xor r0, r3
        lsh r3, 3
        stxdw [r10-16], r5
        add r3, r10
        mov r8, {c}
        sub r3, r5
        or r0, r5
        arsh r3, 1
        stxdw [r10-24], r5
        xor r3, r10
        add r0, r3
        rsh r3, 2
        mov r9, {d}
        add r3, 9
        stxdw [r10-32], r0
        mov r7, r10
        add r0, r3
        xor r3, r7
        mul r8, r5
        xor r3, r0
        stxdw [r10-40], r7
        sub r3, r10
        add r0, r3
        lsh r7, 1
        xor r0, r5
        neg r3
        stxdw [r1+80], r7
        add r3, r1
        xor r0, r3
        neg r3
        add r7, 7
        xor r3, r5
        stxdw [r1+88], r0
        xor r3, r1
        add r0, r3
        lsh r3, 5
        xor r0, r5
        add r3, r7
        stxdw [r1+96], r7
        sub r3, r1
        add r7, r3
        xor r0, r5
        mul r9, r5
        add r3, r0
        lookup r2, r10
        stxdw [r1+104], r7
        ktime
        sub r0, r6
        jgt r0, 27, slow
        mov r0, 1
        exit
    slow:
        or r0, 0x80
        exit
    """


def shifts(counts, wide, register_form):
    suffix = "" if wide else "32"
    lines = ["ldxdw r2, [r1+8]"]
    place = 16
    for count in counts:
        for name in ("lsh", "rsh", "arsh"):
            lines.append("mov r4, r2")
            if register_form:
                lines.append(f"mov r3, {count}")
                lines.append(f"{name}{suffix} r4, r3")
            else:
                lines.append(f"{name}{suffix} r4, {count}")
            lines.append(f"stxdw [r1+{place}], r4")
            place += 8
    lines += ["mov r0, r4", "exit"]
    return "\n".join(lines)


def swaps(widths):
    lines = ["ldxdw r2, [r1+8]"]
    place = 16
    for name in ("le", "be", "bswap"):
        for width in widths:
            lines += ["mov r4, r2", f"{name}{width} r4", f"stxdw [r1+{place}], r4"]
            place += 8
    lines += ["mov r0, r4", "exit"]
    return "\n".join(lines)


def jumps(wide, register_form, immediate, half):
    """Half of the conditions on words 1 and 2 (or word 1 and an immediate);
    each taken jump skips the setting of one bit of r5."""
    suffix = "" if wide else "32"
    operand = "r3" if register_form else str(immediate)
    lines = ["ldxdw r2, [r1+8]", "ldxdw r3, [r1+16]", "mov r5, 0"]
    names = list(JUMP_CODES)
    for index, name in enumerate(names[:6] if half == 0 else names[6:]):
        lines.append(f"{name}{suffix} r2, {operand}, +1")
        lines.append(f"or r5, {1 << index}")
    lines += ["stxdw [r1+24], r5", "mov r0, r5", "exit"]
    return "\n".join(lines)


LOOP = """
    mov r5, 5
    mov r6, 0
back:
    add r6, r5
    sub r5, 1
    jne r5, 0, back
    ja forward
    mov r6, 0xbad
forward:
    stxdw [r1+8], r6
    mov r0, r6
    exit
"""


def far_jump(slot, pad, backward):
    """A jump at slot whose target wraps past the end of the program memory
    onto the pad."""
    offset = pad - slot - 1 - 512 if backward else (pad - slot - 1) % 512
    sign = "+" if offset >= 0 else ""
    return f"""
        stdw [r1+8], 0x4a
        ja {sign}{offset}
        mov r0, 0x11
        exit
    """


MEMORY_SIZES = ["""
    ldxdw r2, [r1+8]
    stb [r1+16], -1
    sth [r1+18], -2
    stw [r1+20], -3
    stdw [r1+24], -4
    stdw [r1+32], 0x7fffffff
    stxb [r1+40], r2
    stxh [r1+42], r2
    stxw [r1+44], r2
    stxdw [r1+48], r2
    mov r0, r2
    exit
""", """
    ldxb r3, [r1+9]
    ldxh r4, [r1+9]
    ldxw r5, [r1+9]
    ldxdw r6, [r1+9]
    stxdw [r1+56], r3
    stxdw [r1+64], r4
    stxdw [r1+72], r5
    stxdw [r1+80], r6
    mov r0, r3
    exit
"""]

REGISTER_TEN = """
    mov r2, r10
    add r10, -16
    stdw [r10+0], 0x77
    ldxdw r3, [r2-16]
    stxdw [r1+8], r3
    stxdw [r1+16], r10
    mov r0, r3
    exit
"""

DESCRIPTOR = """
    ldxdw r2, [r1+8]
    stxdw [r1+0], r2
    mov r0, 0x19
    exit
"""

ONE_LOOKUP = """
    ldxdw r2, [r1+16]
    ldxdw r3, [r1+24]
    lookup r2, r3
    stxdw [r1+32], r2
    mov r0, r2
    exit
"""

BIG_VERDICT = """
    ldxdw r0, [r1+8]
    or r0, 0x300
    exit
"""


def wrapped(instruction):
    """Mark word 1, run one instruction, mark word 2 and exit with 0x33: an
    illegal instruction leaves only the first mark and the default verdict."""
    return [
        encode(0x7A, 1, 0, 8, 0x1111),
        instruction,
        encode(0x7A, 1, 0, 16, 0x2222),
        encode(0xB7, 0, 0, 0, 0x33),
        encode(0x95),
    ]


def illegal_instructions():
    result = []
    for opcode in (0x00, 0x01, 0x02, 0x03, 0x18, 0x20, 0x28, 0x30, 0x40, 0x81, 0x89, 0xA1,
                   0xC3, 0xDB, 0xE4, 0xE7, 0xEC, 0xEF, 0xF4, 0xF7, 0xFC, 0xFF, 0x8C, 0x8F,
                   0xDF, 0x06, 0x0D, 0x0E, 0x86, 0x8D, 0x96, 0x9D, 0xE6, 0xED, 0xEE, 0xF5,
                   0xFD, 0xF6, 0xFE, 0x8E, 0x9E):
        result.append((f"illegal opcode {opcode:02x}", encode(opcode, 2, 3, 1, 5)))
    for opcode, imm in ((0xD4, 8), (0xDC, 0), (0xD7, 48), (0xD4, 128), (0xD7, -64)):
        result.append((f"illegal swap {opcode:02x} {imm}", encode(opcode, 2, 0, 0, imm)))
    for imm in (0, 1, 4, 6, -1):
        result.append((f"illegal helper {imm}", encode(0x85, 0, 0, 0, imm)))
    for name, word in (
            ("alu x src 11", encode(0x0F, 2, 11)),
            ("alu dst 12", encode(0x07, 12, 0, 0, 1)),
            ("alu32 x dst 15", encode(0xAC, 15, 2)),
            ("mov dst 11", encode(0xB7, 11, 0, 0, 1)),
            ("neg dst 13", encode(0x87, 13)),
            ("swap dst 14", encode(0xDC, 14, 0, 0, 16)),
            ("jump dst 11", encode(0x15, 11, 0, 1, 0)),
            ("jump x src 12", encode(0x5D, 2, 12, 1)),
            ("jump32 x src 15", encode(0x2E, 2, 15, 1)),
            ("load src 11", encode(0x79, 2, 11, 0)),
            ("load dst 11", encode(0x61, 11, 1, 8)),
            ("store x dst 13", encode(0x7B, 13, 2, 0)),
            ("store x src 14", encode(0x63, 1, 14, 8)),
            ("store dst 15", encode(0x72, 15, 0, 0, 1)),
            ("lookup dst 11", encode(0xE5, 11, 2)),
            ("lookup src 12", encode(0xE5, 2, 12)),
    ):
        result.append((f"illegal {name}", word))
    return result


def unused_register_fields():
    """High register numbers in fields an instruction does not use: legal."""
    return [
        ("alu k src 15", encode(0x07, 4, 15, 0, 3)),
        ("alu32 k src 11", encode(0xA4, 4, 11, 0, -1)),
        ("mov k src 12", encode(0xB7, 4, 12, 0, 9)),
        ("neg src 13", encode(0x87, 4, 13)),
        ("le src 14", encode(0xD4, 4, 14, 0, 16)),
        ("bswap src 15", encode(0xD7, 4, 15, 0, 32)),
        ("jump k src 15", encode(0x15, 4, 15, 0, 5)),
        ("jump32 k src 12", encode(0x56, 4, 12, 0, 5)),
        ("ja fields 15", encode(0x05, 15, 15, 0)),
        ("call dst 11", encode(0x85, 11, 12, 0, 5)),
        ("store k src 14", encode(0x7A, 1, 14, 24, 0x44)),
        ("exit fields 15", encode(0x95, 15, 15)),
    ]


def random_program(rng, key_registers=True, illegal=None):
    """A random program with forward jumps: header words and immediates into
    registers, random operations, then the registers into words 11 to 15
    and the verdict."""
    registers = [0, 2, 3, 4, 5, 6, 7, 8, 9]
    lines = []
    for register in registers:
        if register in (4, 5) and key_registers:
            lines.append(f"ldxdw r{register}, [r1+{8 * register}]")
        elif register in (2, 3):
            size = rng.choice(["dw", "dw", "w", "h", "b"])
            offset = rng.randrange(0, 128) if rng.random() < 0.3 else 8 * rng.randrange(1, 16)
            lines.append(f"ldx{size} r{register}, [r1+{offset}]")
        else:
            lines.append(f"mov{rng.choice(['', '32'])} r{register}, {edge_immediate(rng)}")
    lines.append(f"stxdw [r10-8], r{rng.choice(registers)}")

    body = []
    divided = None
    if rng.random() < 0.3:
        name = rng.choice(["div", "mod"]) + rng.choice(["", "32"])
        operand = f"r{rng.choice(registers)}" if rng.random() < 0.6 else str(edge_immediate(rng))
        if rng.random() < 0.2:
            operand = "0"
        divided = rng.choice(registers)
        body.append(f"{name} r{divided}, {operand}")
    if key_registers and rng.random() < 0.4:
        body.append("lookup r4, r5")

    operations = [name for name in ALU_CODES if name not in ("div", "mod")] + ["swap"]
    multiplies = 0
    for _ in range(rng.randint(6, 12)):
        choice = rng.random()
        dst = rng.choice([register for register in registers if register != divided])
        src = rng.choice(registers + [1, 10])
        suffix = rng.choice(["", "32"])
        if choice < 0.66:
            name = rng.choice(operations)
            if name == "mul":
                multiplies += 1
                if multiplies > 1:
                    name = "xor"
            if name == "neg":
                body.append(f"neg{suffix} r{dst}")
            elif name == "swap":
                body.append(f"{rng.choice(['le', 'be', 'bswap'])}{rng.choice([16, 32, 64])} r{dst}")
            elif rng.random() < 0.5:
                body.append(f"{name}{suffix} r{dst}, r{src}")
            else:
                body.append(f"{name}{suffix} r{dst}, {edge_immediate(rng)}")
        elif choice < 0.86:
            name = rng.choice(list(JUMP_CODES))
            skip = rng.randint(1, 3)
            if rng.random() < 0.5:
                body.append(f"{name}{suffix} r{dst}, r{src}, +{skip}")
            else:
                body.append(f"{name}{suffix} r{dst}, {edge_immediate(rng)}, +{skip}")
        elif choice < 0.91:
            size = rng.choice(["dw", "w", "h", "b"])
            body.append(f"stx{size} [r10-{rng.randrange(1, 9)}], r{src}")
        elif choice < 0.96:
            size = rng.choice(["dw", "w", "h", "b"])
            if rng.random() < 0.5:
                body.append(f"ldx{size} r{dst}, [r10-8]")
            else:
                body.append(f"ldx{size} r{dst}, [r1+{rng.randrange(0, 0x200)}]")
        else:
            size = rng.choice(["dw", "w", "h", "b"])
            body.append(f"st{size} [r10-{rng.randrange(1, 9)}], {edge_immediate(rng)}")
    if illegal is not None:
        body.insert(rng.randrange(len(body) + 1), f".word {illegal}")
    lines += body

    stored = [register for register in (2, 3, 4, 5) if register != divided]
    if divided is not None:
        stored.append(divided)
    folded = [register for register in (6, 7, 8, 9) if register not in stored]
    for register in folded:
        lines.append(f"xor r0, r{register}")
    for index, register in enumerate([0] + stored):
        lines.append(f"stxdw [r1+{88 + 8 * index}], r{register}")
    lines.append("exit")
    return "\n".join(lines)

