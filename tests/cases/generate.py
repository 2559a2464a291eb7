#!/usr/bin/env python3
"""Write the bench's case files from the reference model.

    python3 tests/cases/generate.py [NAME ...]

Every case is built from a fixed seed, so the files come out the same on
every run.
"""

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from stimulus import (Case, MapPlan, assemble, first_bucket, second_bucket, MASK64,  # noqa: E402
                      ModelError, SLOT_SIZE)
import catalpa  # noqa: E402
import ebpf  # noqa: E402
import programs  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))

CONTROL = catalpa.CONTROL
DEFAULT_VERDICT = catalpa.DEFAULT_VERDICT
ENTRY = catalpa.ENTRY
ACCEPTED = catalpa.ACCEPTED
DROPPED = catalpa.DROPPED
DISCARDED = catalpa.DISCARDED


def signed32(rng):
    return ebpf.signed(rng.getrandbits(32), 32)


def wide(value):
    return value & MASK64


def start(case, default=0x5D, image=None, entries=None):
    case.power_on()
    case.label("configuration")
    if image:
        case.load_image(image)
    if entries:
        case.set_entries(entries)
    case.register_write(DEFAULT_VERDICT, default)
    case.register_write(CONTROL, 1)


def image_of(placed):
    image = {}
    for base, text in placed:
        for index, instruction in enumerate(assemble(text, base) if isinstance(text, str) else text):
            image[base + index] = instruction
    return image


def lookup_chains(case, plan, count, length):
    """Map entries that form closed chains: key {v[i], s} gives v[i+1]."""
    chains = []
    for _ in range(count):
        source = signed32(case.random)
        values = [signed32(case.random) for _ in range(length)]
        for index, value in enumerate(values):
            key = wide(value) << 64 | wide(source)
            place = plan.place(key, second=index % 4 == 3) or plan.place(key)
            case.map_set(*place, key, wide(values[(index + 1) % length]))
        chains.append((source, values))
    return chains


# runs

def workload():
    case = Case("workload", seed=101)
    case.quiet_idle = True
    plan = MapPlan(case.random)
    start(case, default=0xD5)

    # one program a core, its lookups offset by the core number; every key
    # sits in its first bucket, so a lookup takes one probe
    placed = []
    for program in range(4):
        source = signed32(case.random)
        chains = []
        for _ in programs.WORKLOAD_CHAINS:
            values = []
            places = []
            while len(values) < 8:
                value = signed32(case.random)
                place = plan.place(wide(value) << 64 | wide(source))
                if place is not None:
                    values.append(value)
                    places.append(place)
            for index, place in enumerate(places):
                case.map_set(*place, wide(values[index]) << 64 | wide(source), wide(values[(index + 1) % 8]))
            chains.append(values)
        placed.append((2 * SLOT_SIZE * program, programs.workload_stream(case.random, source, chains, program)))
    case.load_image(image_of(placed))
    case.set_entries([2 * SLOT_SIZE * program for program in range(4)])

    case.label("workload")
    case.cycle += 64
    first = case.cycle
    for _ in range(320):
        last = case.ordinary(case.next_core() % 4)
    case.figures = (first, last)
    return case


def test(label, program, words, field, timing=None):
    return (label, program, words, field, timing)


def key_words(case, pairs, base=2):
    """Header words with 128-bit keys from word base on, high half first."""
    words = case.random_words()
    for index, key in enumerate(pairs):
        words[base + 2 * index] = key >> 64
        words[base + 2 * index + 1] = key & MASK64
    return words


def random_key(case):
    return case.random.getrandbits(128)


def key_in_bucket(case, bucket, second=False):
    while True:
        key = random_key(case)
        if (second_bucket(key) if second else first_bucket(key)) == bucket:
            return key


def fill_bucket(case, plan, bucket, ways):
    """Fill the lowest ways of a bucket with keys that no lookup uses."""
    for way in range(ways):
        if (bucket, way) not in plan.used:
            key = random_key(case)
            plan.take(bucket, way, key)
            case.map_set(bucket, way, key, case.random.getrandbits(64))


def lookup():
    case = Case("lookup", seed=202)
    plan = MapPlan(case.random)
    start(case)

    case.label("map entries")
    bound_keys = []
    for index in range(8):
        key = random_key(case)
        bucket = first_bucket(key)
        fill_bucket(case, plan, bucket, index % 4)
        way = plan.free_way(bucket)
        value = case.random.getrandbits(64)
        plan.take(bucket, way, key)
        case.map_set(bucket, way, key, value)
        bound_keys.append((key, value))
    second_keys = []
    for index in range(6):
        key = random_key(case)
        value = case.random.getrandbits(64)
        bucket, way = plan.place(key, second=True)
        fill_bucket(case, plan, first_bucket(key), index % 5)
        case.map_set(bucket, way, key, value)
        second_keys.append(key)
    first_keys = [key for key, _ in bound_keys]
    missing = [random_key(case) for _ in range(4)]
    pair = case.random.getrandbits(64)
    pair_key = pair << 64 | pair
    case.map_set(*plan.place(pair_key), pair_key, case.random.getrandbits(64))

    rounds = []
    for index, (key, value) in enumerate(bound_keys):
        words = key_words(case, [key])
        words[4] = value
        round_ = [None] * case.cores
        round_[index % case.cores] = test(f"bound {index}", programs.BOUND, words, 1 + index // 4, BOUND_TIMING)
        rounds.append(round_)
    rounds.append([test("first issue", programs.FIRST_ISSUE, None, 0)] * case.cores)
    mixes = [
        [first_keys[0], second_keys[0], missing[0], first_keys[1]],
        [second_keys[1], second_keys[2], first_keys[2], missing[1]],
        [missing[2], first_keys[3], second_keys[3], second_keys[4]],
        [first_keys[4], first_keys[5], first_keys[6], first_keys[7]],
        [second_keys[5], missing[3], second_keys[0], first_keys[0]],
        [first_keys[1], first_keys[1], second_keys[2], second_keys[2]],
        [0, (1 << 128) - 1, first_keys[2], missing[0]],
        [second_keys[3], first_keys[3], missing[1], second_keys[4]],
    ]
    for start_ in range(0, len(mixes), case.cores):
        rounds.append([test(f"three lookups {start_ + core}", programs.THREE_LOOKUPS,
                            key_words(case, mixes[start_ + core][:3]), 3) for core in range(case.cores)])
    hazards = []
    for core in range(case.cores):
        words = key_words(case, [first_keys[core], second_keys[core]])
        words[6] = pair
        hazards.append(test(f"hazards {core}", programs.HAZARDS, words, 4))
    rounds.append(hazards)
    exits = []
    for core in range(case.cores):
        words = key_words(case, [first_keys[core]])
        words[4] = case.random.getrandbits(64)
        words[5] = case.random.getrandbits(64) | 1
        exits.append(test(f"exit in flight {core}", programs.EXIT_IN_FLIGHT, words, 5))
    rounds.append(exits)
    rounds.append([test(f"clean after exit {core}", programs.CLEAN_START, None, 6) for core in range(case.cores)])
    rounds += forwarded_lookups(case, plan)
    rounds += lookup_bursts(case, plan)
    case.run_tests(rounds)
    return case


def forwarded_lookups(case, plan, rounds=3):
    """Lookups with forwarded keys, and lookups in the first cycles of a
    program; most keys hit, in either bucket."""
    rng = case.random
    result = []
    for round_ in range(rounds):
        tests = []
        for core in range(case.cores):
            words = case.random_words()
            a, b, c, d = (signed32(rng) for _ in range(4))
            keys = [words[2] << 64 | words[3], wide(a) << 64 | wide(b), words[2] << 64 | wide(b),
                    wide(c) << 64 | words[3], wide(d) << 64 | words[2]]
            for index, key in enumerate(keys):
                kind = (index + core + round_) % 4
                place = plan.place(key, second=kind == 2) if kind < 3 else None
                if place is not None:
                    case.map_set(*place, key, rng.getrandbits(64))
            tests.append(test(f"forwarded keys {round_} {core}", programs.forwarded_keys(a, b, c, d), words, 2))
        result.append(tests)

    for key in (0, 0x400 << 64 | 0x400):
        case.map_set(*plan.place(key), key, rng.getrandbits(64))
    tests = []
    for core in range(case.cores):
        high = signed32(rng)
        key = wide(high) << 64 | 0x400
        case.map_set(*plan.place(key, second=core % 2 == 1), key, rng.getrandbits(64))
        tests.append(test(f"lookups at start {core}", programs.start_lookups(high), None, 0))
    result.append(tests)
    return result


# The late bound issues one instruction a cycle, so in the bound test it
# puts each ktime a cycle away from its partner.  Two cycles less for the
# lookup keep its late run within the 12 cycles that the test checks.
BOUND_TIMING = ebpf.Timing(lookup_latency=10)

BURST_SHAPES = [
    [0, 0, 0, 0, 0, 0, 0, 0],
    [0, 1, 2, 0, 0, 0, 0, 0],
    [0, 3, 3, 0, 0, 0, 0, 0],
    [0, 2, 0, 2, 0, 0, 0, 0],
    [0, 2, 2, 2, 0, 0, 0, 0],
    [0, 0, 0, 0, 0, 0, 0, 0, 0],
]


def lookup_bursts(case, plan, rounds=12):
    """Rounds of eight or nine back-to-back lookups in every core, the keys a
    mix of first-bucket hits, second-bucket hits and misses.  The spacers
    of a shape let the first lookups leave before the queue fills, which
    varies the tags that wait in it."""
    rng = case.random
    result = []
    for round_ in range(rounds):
        tests = []
        for core in range(case.cores):
            shape = BURST_SHAPES[round_ % len(BURST_SHAPES)]
            order = rng.sample(range(10), len(shape))
            spacers = [index for index, gap in enumerate(shape) for _ in range(gap)]
            kinds = ["first", "second", "miss"] * 4
            rng.shuffle(kinds)
            highs = []
            for index in range(len(order)):
                while True:
                    high = signed32(rng)
                    key = wide(high) << 64 | 0x400
                    if kinds[index] == "miss":
                        break
                    place = plan.place(key, second=kinds[index] == "second")
                    if place is not None:
                        case.map_set(*place, key, rng.getrandbits(64))
                        break
                highs.append(high)
            tests.append(test(f"burst {round_} {core}", programs.lookup_burst(highs, order, spacers), None, 7))
        result.append(tests)
    return result


def overrun():
    case = Case("overrun", seed=303)
    plan = MapPlan(case.random)
    start(case, default=0x3D)
    case.label("map entries")
    keys = []
    for index in range(4):
        key = random_key(case)
        value = case.random.getrandbits(64)
        case.map_set(*plan.place(key, second=index % 2 == 1), key, value)
        keys.append(key)
    case.map_set(*plan.place(0), 0, case.random.getrandbits(64))

    def overrun_words():
        words = key_words(case, [keys[0]])
        words[4] = case.random.getrandbits(64)
        words[5] = case.random.getrandbits(32) | 1
        words[6] = keys[1] >> 64
        words[7] = keys[1] & MASK64
        return words

    def divide_words(core):
        words = key_words(case, [keys[core % 4]])
        words[4] = case.random.getrandbits(64)
        words[5] = case.random.getrandbits(20) | 1
        return words

    early = programs.overrun_in_flight(30, 54)
    late = programs.overrun_in_flight(50, 56)
    latest = programs.overrun_in_flight(30, 57)
    clean = programs.CLEAN_START
    after = programs.DIVIDE_AND_LOOKUP
    rounds = []
    for label, program, field in (("overrun 30 54", early, 0), ("overrun 50 56", late, 3),
                                  ("overrun illegal", programs.OVERRUN_ILLEGAL, 4),
                                  ("overrun 30 57", latest, 5)):
        rounds.append([test(f"{label} {core}", program, overrun_words(), field) for core in range(case.cores)])
        rounds.append([test(f"clean {core}", clean, None, 1) if core % 2 == len(rounds) % 2
                       else test(f"divide {core}", after, divide_words(core), 2)
                       for core in range(case.cores)])
        rounds.append([test(f"divide {core}", after, divide_words(core), 2) if core % 2 == len(rounds) % 2
                       else test(f"clean {core}", clean, None, 1)
                       for core in range(case.cores)])
    rounds.append([test("exit at 50", programs.exit_after(50, 0x50), None, 6),
                   test("exit at 59", programs.exit_after(59, 0x59), None, 7)] * (case.cores // 2))
    case.run_tests(rounds)
    case.run_tests(stale_lookups(case, plan))
    return case


# A loaded map engine may take well over the 12 cycles of an idle one, so
# the late bound of the follower allows 30.
FLUSH_TIMING = ebpf.Timing(lookup_latency=30)


def stale_lookups(case, plan, rounds=3):
    """Every core overruns while it streams lookups that hit only in their
    second bucket, so that some wait in its queue and some are between
    probes when its next packet starts.  That packet looks up other keys
    into two of the same registers and reads them while the stale results
    come back."""
    rng = case.random

    def stored(second):
        while True:
            high = signed32(rng)
            key = wide(high) << 64 | 0x400
            place = plan.place(key, second=second)
            if place is not None:
                case.map_set(*place, key, rng.getrandbits(64))
                return high

    # closed chains in second buckets: key {v, 0x400} gives the next v
    heads = []
    for _ in range(6):
        chain = []
        while len(chain) < 6:
            value = wide(signed32(rng) if not chain else rng.getrandbits(64))
            place = plan.place(value << 64 | 0x400, second=True)
            if place is not None:
                chain.append((value, place))
        for index, (value, place) in enumerate(chain):
            case.map_set(*place, value << 64 | 0x400, chain[(index + 1) % len(chain)][0])
        heads.append(ebpf.signed(chain[0][0], 64))

    result = []
    for round_ in range(rounds):
        start_ = 20 + 12 * round_
        overruns = [test(f"flush overrun {start_} {core}",
                         programs.flush_overrun(heads[core:] + heads[:core], start_), None, 2)
                    for core in range(case.cores)]
        followers = [test(f"flush follower {round_} {core}",
                          programs.flush_follower(stored(core % 2 == 1), stored(False)), None, 3, FLUSH_TIMING)
                     for core in range(case.cores)]
        result += [overruns, followers]
    return result


def config():
    case = Case("config", seed=404)
    plan = MapPlan(case.random)
    start(case)
    case.label("map entries")
    chains = lookup_chains(case, plan, 3, 6)
    checked = []
    for index in range(16):
        key = random_key(case)
        value = case.random.getrandbits(64)
        place = plan.place(key, second=index % 3 == 2)
        case.map_set(*place, key, value)
        checked.append([key, place])

    versions = {name: image_of([(0, programs.version(0x100 + number, 0xA0 + number))])
                for number, name in enumerate("ABCD")}
    image = dict(versions["A"])
    image.update(image_of([
        (64, programs.workload_loop(case.random, *chains[0])),
        (128, programs.TWO_LOOKUPS),
        (192, "ldxdw r0, [r1+8]\nstdw [r1+16], 0x3c3c\nexit"),
        (320, programs.workload_loop(case.random, *chains[1])),
        (384, programs.workload_loop(case.random, *chains[2])),
        (508, "mov r0, 0xe5\nexit\nexit\nexit"),
        (448, programs.ONE_LOOKUP),
    ]))
    case.label("programs")
    case.load_image(image)
    case.set_entries([0, 64, 128, 192, 320, 508, 384, 448])

    case.label("reload under traffic")
    for _ in range(5):
        case.ordinary(0)
    case.load_image(versions["B"])
    for _ in range(8):
        case.ordinary(0)

    case.label("reload with cores missed")
    for address, pairs in [(0, list(versions["C"].values()))] * 4:
        case.ordinary(0)
        case.program_write(address, pairs)
    for _ in range(8):
        case.ordinary(0)

    case.label("program word address wrap")
    wrap = assemble("mov r0, 0xe6\nexit\nexit\nexit") + list(versions["D"].values())
    for _ in range(case.cores):
        case.program_write(254, wrap)
    for _ in range(case.cores):
        case.program_write(0, [])
    for field in (0, 5) * case.cores:
        case.ordinary(field)

    case.label("map writes under load")
    changes = []
    for index in range(12):
        for _ in range(case.cores - 2):
            case.ordinary(case.random.choice([1, 4, 6]))
        entry = checked[index]
        bucket, way = entry[1]
        if index % 4 == 3:
            case.map_clear(bucket, way)
            plan.release(bucket, way)
            entry[1] = None
        elif index % 4 == 2:
            key = random_key(case)
            value = case.random.getrandbits(64)
            plan.take(bucket, way, key)
            case.map_set(bucket, way, key, value)
            changes.append(key)
        else:
            case.map_set(bucket, way, entry[0], case.random.getrandbits(64))
        case.ordinary(7, key_words(case, [entry[0]]))
    case.cycle += 64
    case.label("map writes checked")
    keys = [entry[0] for entry in checked] + changes
    while len(keys) % 2:
        keys.append(random_key(case))
    for index in range(0, len(keys), 2):
        case.ordinary(2, key_words(case, keys[index:index + 2]))

    case.label("register reads")
    for address in (CONTROL, DEFAULT_VERDICT, ENTRY, ENTRY + 1, ENTRY + 5, ENTRY + 7, 0x02, 0x07, 0x13, 0x80, 0xFF):
        case.register_read(address)
    case.label("register writes")
    case.register_write(0x02, MASK64)
    case.register_read(0x02)
    case.register_write(0xFF, MASK64)
    case.register_read(0xFF)
    case.register_write(DEFAULT_VERDICT, 0xFFFF_FFFF_FFFF_FF3C)
    case.register_read(DEFAULT_VERDICT)
    case.register_write(ENTRY + 7, MASK64)
    case.register_read(ENTRY + 7)
    case.register_write(ENTRY + 7, 0)
    case.label("run off")
    case.register_write(CONTROL, 0xFFFF_FFFF_FFFF_FFFE)
    case.register_read(CONTROL)
    for field in (3, 0, 2, 3):
        case.ordinary(field)
    case.register_write(CONTROL, 3)
    case.register_read(CONTROL)
    for field in (3, 0, 2, 3):
        case.ordinary(field, key_words(case, keys[:2]))

    case.label("counters")
    case.register_read(ACCEPTED)
    case.register_read(DROPPED)
    case.register_read(DISCARDED)
    for _ in range(3):
        first = case.ordinary(3, gap=6)
        case.ordinary(3, gap=10)
        case.beat(first + 4, 1, case.random.getrandbits(512))
    case.beat(case.cycle - 8, 0, case.random.getrandbits(512))
    case.cycle += 4
    case.register_read(ACCEPTED)
    case.register_read(DROPPED)
    case.register_read(DISCARDED)
    case.register_write(ACCEPTED, case.random.getrandbits(64))
    case.register_read(ACCEPTED)
    case.register_read(ACCEPTED)
    case.register_write(DROPPED, 0)
    case.register_read(DROPPED)
    case.register_write(DISCARDED, 1)
    case.register_read(DISCARDED)
    case.register_read(ACCEPTED)

    case.label("defaults taken at acceptance")
    for verdict in (0x11, 0x22, 0x33):
        case.ordinary(1)
        case.register_write(DEFAULT_VERDICT, verdict)
    case.ordinary(4)
    case.register_write(CONTROL, 0)
    case.ordinary(3)
    case.register_write(CONTROL, 1)
    case.ordinary(3)
    case.register_write(ENTRY + 3, 0)
    case.ordinary(3)
    case.register_write(ENTRY + 3, 192)

    case.label("other kinds")
    for kind in (5, 6, 7):
        case.config(kind, DEFAULT_VERDICT, case.random.getrandbits(3))
    case.register_read(DEFAULT_VERDICT)
    for field in range(4):
        case.ordinary(field)
    return case


def spacing():
    case = Case("spacing", seed=505)
    plan = MapPlan(case.random)
    image = image_of([
        (0, "ldxdw r0, [r1+8]\nxor r0, 0x5a\nstxdw [r1+16], r0\nexit"),
        (64, programs.TWO_LOOKUPS),
    ])
    start(case, image=image, entries=[0, 64])
    key = random_key(case)
    place = plan.place(key)
    gap = case.spacing

    case.label("shortest legal spacing")
    for _ in range(8):
        case.ordinary(0)
    case.label("one cycle short")
    for _ in range(4):
        case.ordinary(0, gap=gap - 1)
        case.ordinary(0, gap=2, accepted=False)
    case.cycle += gap
    case.label("back to back")
    for _ in range(40):
        case.ordinary(case.random.choice([0, 1]), gap=2)
    case.cycle += gap
    case.label("dropped configuration")
    last = case.ordinary(0, gap=4)
    case.register_write(DEFAULT_VERDICT, 0x99, gap=4, accepted=False)
    case.map_set(*place, key, 0x1234, gap=4, accepted=False)
    case.program_write(0, assemble("mov r0, 0x98\nexit"), gap=4, accepted=False)
    case.cycle = last + gap
    case.register_read(DEFAULT_VERDICT)
    for _ in range(case.cores):
        case.ordinary(0)
    case.ordinary(1, key_words(case, [key, key]))
    last = case.register_write(CONTROL, 0, gap=3)
    case.register_write(CONTROL, 1, accepted=False)
    case.cycle = last + gap
    case.ordinary(0)
    case.register_write(CONTROL, 1)

    case.label("random spacing")
    for _ in range(80):
        case.ordinary(case.random.choice([0, 1]), gap=case.random.choice([2, 4, 8, 12, 14, 15, 16, 16, 16, 17, 18, 24, 31, 32]))
    case.cycle += gap
    case.label("counters")
    case.register_read(ACCEPTED)
    case.register_read(DROPPED)
    case.register_read(DISCARDED)
    return case


def reset():
    case = Case("reset", seed=606)
    plan = MapPlan(case.random)
    probe = """
        ldxdw r2, [r1+16]
        ldxdw r3, [r1+24]
        lookup r2, r3
        stxdw [r1+32], r2
        mov r0, 0x5a
        exit
    """
    image = image_of([(0, probe), (64, "mov r0, 0x61\nstdw [r1+40], 0x61\nexit")])
    start(case, default=0x77, image=image, entries=[0, 64])
    key = random_key(case)
    case.map_set(*plan.place(key), key, case.random.getrandbits(64))
    case.register_write(ENTRY + 2, 64)

    def garbage(first, last):
        for cycle in range(first, last + 1):
            case.beat(cycle, case.random.getrandbits(1), case.random.getrandbits(512))

    case.label("traffic before reset")
    for _ in range(12):
        case.ordinary(case.random.choice([0, 1, 2]), key_words(case, [key]))

    fall = case.cycle - 11
    case.label("reset in traffic", fall)
    release = case.reset(fall, 6)
    garbage(fall + 2, release)
    case.beat(release + 1, 0, case.random.getrandbits(512))
    case.beat(release + 2, 1, case.random.getrandbits(512))
    case.beat(release + 3, 0, case.random.getrandbits(512))
    case.label("header at edge 4")
    case.ordinary(1, key_words(case, [key]))
    case.register_read(ACCEPTED)
    case.register_read(DISCARDED)
    case.register_read(DEFAULT_VERDICT)
    case.register_read(ENTRY + 1)
    case.register_read(CONTROL)
    for field in (0, 1, 2, 0):
        case.ordinary(field, key_words(case, [key]))
    case.register_write(CONTROL, 1)
    case.label("programs kept, map cleared")
    for field in (0, 1, 2, 0):
        case.ordinary(field, key_words(case, [key]))

    case.label("traffic")
    for _ in range(6):
        case.ordinary(0)
    fall = case.cycle - 3
    case.label("short reset pulse", fall)
    release = case.reset(fall, 1, first_header=5)
    case.beat(release + 3, 0, case.random.getrandbits(512))
    case.beat(release + 4, 1, case.random.getrandbits(512))
    case.label("header after orphan beat")
    case.ordinary(0)
    case.register_read(DISCARDED)
    case.register_read(ACCEPTED)
    case.register_write(CONTROL, 1)

    case.label("traffic")
    for _ in range(5):
        case.ordinary(0)
    case.register_write(DEFAULT_VERDICT, 0x4E)
    case.map_set(*place_of(plan, key), key, case.random.getrandbits(64))
    fall = case.cycle + 20
    release = case.reset(fall, 4)
    case.label("reset with beats at edges 2 and 3", fall)
    case.beat(release + 2, 0, case.random.getrandbits(512))
    case.beat(release + 3, 1, case.random.getrandbits(512))
    case.ordinary(0)
    case.register_read(DISCARDED)
    case.register_read(DEFAULT_VERDICT)
    case.register_write(CONTROL, 1)
    case.ordinary(0, key_words(case, [key]))

    case.label("malformed beats")
    # each pattern gives lone beats by offset and tlast, and where it has one, the offset of a header
    patterns = [
        ([(0, 1)], None),
        ([(0, 0)], None),
        ([(0, 0)], 1),
        ([(2, 1)], 0),
        ([(0, 0), (2, 1)], None),
        ([(0, 1), (1, 1)], None),
        ([(0, 0), (1, 0)], None),
        ([(0, 1), (3, 1)], 1),
    ]
    for beats, header in patterns:
        cycle = case.cycle
        for offset, last in beats:
            case.beat(cycle + offset, last, case.random.getrandbits(512) & ~(1 << 63))
        if header is not None:
            case.ordinary(0, at=cycle + header)
        case.cycle = cycle + 2 * case.spacing
    case.cycle += 4
    case.register_read(DISCARDED)
    case.register_read(ACCEPTED)
    for _ in range(4):
        case.ordinary(0, key_words(case, [key]))

    case.label("reset after configuration")
    case.cycle += 64
    case.register_write(DEFAULT_VERDICT, 0x21)
    case.register_write(ENTRY, 64)
    case.map_set(*place_of(plan, key), key, case.random.getrandbits(64))
    fall = case.cycle + 30
    release = case.reset(fall, 8)
    case.label("after reset", release)
    case.register_read(DEFAULT_VERDICT)
    case.register_read(ENTRY)
    case.register_write(CONTROL, 1)
    for _ in range(4):
        case.ordinary(0, key_words(case, [key]))
    return case


def map_cases():
    case = Case("map", seed=707)
    plan = MapPlan(case.random)
    image = image_of([(0, programs.THREE_LOOKUPS), (64, programs.RACE), (128, programs.WAY_SWEEP)])
    start(case, image=image, entries=[0, 64, 128])
    ones = (1 << 128) - 1
    lookups = []

    def check(*keys):
        keys = list(keys)
        lookups.extend(keys)
        while len(lookups) >= 3:
            case.ordinary(0, key_words(case, lookups[:3]))
            del lookups[:3]

    def flush():
        while lookups:
            check(random_key(case))
        case.cycle += 64

    case.label("keys 0 and all ones in the second bucket")
    zero_bucket = second_bucket(0)
    fill_bucket(case, plan, first_bucket(0), 4)
    plan.take(zero_bucket, 0, 0)
    case.map_set(zero_bucket, 0, 0, case.random.getrandbits(64))
    plan.take(zero_bucket, 1, ones)
    case.map_set(zero_bucket, 1, ones, case.random.getrandbits(64))
    check(0, ones, 1, ones - 1, 1 << 127, ones >> 1, 0, ones)
    flush()

    case.label("erased entries")
    erased = random_key(case)
    bucket = first_bucket(erased)
    fill_bucket(case, plan, bucket, 2)
    plan.take(bucket, 2, erased)
    case.map_set(bucket, 2, erased, case.random.getrandbits(64))
    shadowed = random_key(case)
    case.map_set(*plan.place(shadowed), shadowed, case.random.getrandbits(64))
    case.map_set(*plan.place(shadowed, second=True), shadowed, case.random.getrandbits(64))
    check(erased, shadowed)
    flush()
    case.map_clear(bucket, 2)
    case.map_clear(*place_of(plan, shadowed))
    check(erased, shadowed, erased, shadowed)

    case.label("one key in two ways")
    twice = random_key(case)
    bucket = first_bucket(twice)
    for way in (3, 1):
        case.map_set(bucket, way, twice, case.random.getrandbits(64))
    check(twice)
    flush()
    case.map_clear(bucket, 1)
    check(twice)
    flush()
    case.map_set(bucket, 0, twice, case.random.getrandbits(64))
    case.map_set(bucket, 2, twice, case.random.getrandbits(64))
    check(twice)
    flush()
    case.map_clear(bucket, 0)
    case.map_clear(bucket, 3)
    check(twice)
    flush()
    for way in range(4):
        plan.release(bucket, way)

    case.label("key in both buckets")
    both = random_key(case)
    case.map_set(*plan.place(both), both, case.random.getrandbits(64))
    case.map_set(*plan.place(both, second=True), both, case.random.getrandbits(64))
    check(both)
    flush()
    case.map_clear(*place_of(plan, both))
    check(both)
    flush()

    case.label("equal hashes")
    while True:
        same = random_key(case)
        if first_bucket(same) == second_bucket(same) and plan.free_way(first_bucket(same)) == 0:
            break
    unstored = same ^ 0x0101
    case.map_set(*plan.place(same), same, case.random.getrandbits(64))
    check(same, unstored)
    flush()

    case.label("full bucket")
    bucket = case.random.randrange(256)
    while plan.free_way(bucket) != 0 or plan.free_way(bucket ^ 0x80) != 0:
        bucket = case.random.randrange(256)
    full = [key_in_bucket(case, bucket) for _ in range(4)]
    for way, key in enumerate(full):
        plan.take(bucket, way, key)
        case.map_set(bucket, way, key, case.random.getrandbits(64))
    extra = key_in_bucket(case, bucket)
    case.map_set(*plan.place(extra, second=True), extra, case.random.getrandbits(64))
    check(*full, extra, key_in_bucket(case, bucket), full[3], full[0])
    flush()

    case.label("key compare, bit by bit")
    groups = []
    for group in range(32):
        while True:
            base = random_key(case)
            bucket = first_bucket(base)
            if plan.free_way(bucket) == 0 and plan.free_way(second_bucket(base)) == 0 \
                    and second_bucket(base) != bucket:
                break
        for way in range(4):
            flipped = base ^ (1 << (4 * group + way))
            plan.take(bucket, way, flipped)
            case.map_set(bucket, way, flipped, case.random.getrandbits(64))
        case.map_set(*plan.place(base, second=True), base, case.random.getrandbits(64))
        groups.append(base)
    for base in groups:
        check(base)
    for group in range(0, 32, 4):
        check(groups[group] ^ (1 << (4 * group)))
    flush()

    case.label("lookup racing a write")
    for index in range(8):
        key = random_key(case)
        while plan.free_way(first_bucket(key)) is None:
            key = random_key(case)
        old = case.random.getrandbits(64)
        new = case.random.getrandbits(64)
        bucket, way = plan.place(key)
        case.map_set(bucket, way, key, old)
        words = key_words(case, [key])
        words[4] = old
        words[5] = new if index % 4 < 2 else 0
        case.ordinary(1, words)
        if index % 4 < 2:
            case.map_set(bucket, way, key, new)
        elif index % 4 == 2:
            other = random_key(case)
            plan.take(bucket, way, other)
            case.map_set(bucket, way, other, new)
        else:
            plan.release(bucket, way)
            case.map_clear(bucket, way)
        check(key)
        flush()

    # every way of every bucket is set, looked up, cleared and looked up
    # again, which must miss; a miss probes twice, so the misses run at half
    # the rate to keep the map engine from holding them past the budget
    def sweep_high(bucket, way=0):
        return (bucket ^ 0x04) | (way + 1) * 0x010100

    def sweep_key(bucket, way):
        return sweep_high(bucket, way) << 64 | 0x400

    case.label("every way set")
    for bucket in range(256):
        for way in range(4):
            case.map_set(bucket, way, sweep_key(bucket, way), case.random.getrandbits(64))
    case.cycle += 64
    for label in ("every way hit", "every way cleared", "every way missed"):
        case.label(label)
        if label == "every way cleared":
            for bucket in range(256):
                for way in range(4):
                    case.map_clear(bucket, way)
        else:
            for bucket in range(0, 256, 2):
                words = case.random_words()
                words[1] = sweep_high(bucket)
                words[2] = sweep_high(bucket + 1)
                case.ordinary(2, words, gap=2 * case.spacing if label == "every way missed" else None)
        case.cycle += 64
    return case


def context():
    case = Case("context", seed=808)
    start(case, default=0x2C)
    others = [("late stores", programs.LATE_STORES), ("wide addresses", programs.wide_address(0x12345)),
              ("register ten", programs.REGISTER_TEN), ("store then load", programs.STORE_THEN_LOAD)]
    for name in ("MEMORY_SIZES", "UNALIGNED", "STACK"):
        for index, program in enumerate(getattr(programs, name)):
            others.append((f"{name.lower().replace('_', ' ')} {index}", program))
    others.append(("late stores", programs.LATE_STORES))
    rounds = []
    for index, (label, program) in enumerate(others):
        field = 2 + index % 6
        rounds.append([test(f"early loads {core}", programs.early_loads(core % 2), None, core % 2)
                       for core in range(case.cores)])
        rounds.append([test(f"{label} {core}", program, None, field) for core in range(case.cores)])
    rounds.append([test(f"early loads {core}", programs.early_loads(1 - core % 2), None, 1 - core % 2)
                   for core in range(case.cores)])
    placed = case.run_tests(rounds)

    def late_patch(beat, data, mask):
        if beat == 0:
            for word in (0, 1):
                data |= 0x30 << (64 * word)
                mask |= (~0xF & MASK64) << (64 * word)
        return data, mask

    for label, cycle in placed:
        if label.startswith("late stores"):
            case.allow_uncertain.add(cycle)
            case.patches[cycle] = late_patch
    return case


def pack(tests, cores, fields=8):
    """Rounds of tests, each test given the field of its round."""
    rounds = []
    for start_ in range(0, len(tests), cores):
        field = (start_ // cores) % fields
        rounds.append([test(label, program, words, field)
                       for label, program, words in tests[start_:start_ + cores]])
    return rounds


def instructions():
    case = Case("instructions", seed=909)
    start(case, default=0x1D)
    rng = case.random
    tests = []

    def words_with(*values):
        words = case.random_words()
        for index, value in enumerate(values):
            words[1 + index] = value & MASK64
        return words

    operations = ["add", "sub", "or", "and", "xor", "mov", "lsh", "rsh", "arsh", "neg", "mul"]
    for wide in (True, False):
        for register_form in (False, True):
            for group in (operations[:6], operations[6:]):
                for variant in range(3):
                    immediates = [programs.edge_immediate(rng) for _ in group]
                    program = programs.alu_group(group, wide, register_form, immediates)
                    values = (programs.edge_value(rng), programs.edge_value(rng))
                    tests.append((f"alu {'64' if wide else '32'} {'x' if register_form else 'k'} {group[0]}",
                                  program, words_with(*values)))
    for name in ("div", "mod"):
        for wide in (True, False):
            for register_form in (False, True):
                for dividend, divisor in ((rng.getrandbits(64), rng.getrandbits(64) >> rng.randrange(64)),
                                          (rng.getrandbits(64), 0), (MASK64, 1 << 32 | 7),
                                          (1 << 63, MASK64), (rng.getrandbits(64), 0x1_0000_0000)):
                    immediate = programs.edge_immediate(rng) if divisor else 0
                    tests.append((f"{name} {'64' if wide else '32'} {'x' if register_form else 'k'}",
                                  programs.divide(name, wide, register_form, immediate),
                                  words_with(dividend, divisor)))
    for wide in (True, False):
        for register_form in (False, True):
            counts = [0, 1, 31, 32, 33, 63, 64, 65, -1] if wide else [0, 1, 15, 31, 32, 33, -1]
            for part in range(0, len(counts), 2):
                for value in (0x8123_4567_89AB_CDEF, 0x7FED_CBA9_F654_3210):
                    tests.append((f"shifts {'64' if wide else '32'}",
                                  programs.shifts(counts[part:part + 2], wide, register_form), words_with(value)))
    for value in (0x0123_4567_89AB_CDEF, rng.getrandbits(64), MASK64):
        tests.append(("byte swaps", programs.swaps([16, 32, 64]), words_with(value)))
    pairs = [(5, 5), (1, 2), (2, 1), (MASK64, 1), (1, MASK64), (1 << 32 | 5, 5), (5, 1 << 32 | 5),
             (0x8000_0000, 0x7FFF_FFFF), (0x7FFF_FFFF, 0x8000_0000), (1 << 63, 1), (0, 0),
             (0xFFFF_FFFF_0000_0001, 0x1_FFFF_FFFF)]
    for wide in (True, False):
        for half in (0, 1):
            for left, right in pairs:
                tests.append((f"jumps {'64' if wide else '32'} x", programs.jumps(wide, True, 0, half),
                              words_with(left, right)))
            for left in (0, 5, MASK64, 1 << 32 | 5, 0x8000_0000, 0xFFFF_FFFF):
                for immediate in (5, -1, -0x8000_0000):
                    tests.append((f"jumps {'64' if wide else '32'} k", programs.jumps(wide, False, immediate, half),
                                  words_with(left)))
    tests.append(("loop", programs.LOOP, None))
    for value in (rng.getrandbits(64), MASK64):
        for program in programs.MEMORY_SIZES:
            tests.append(("memory sizes", program, words_with(value)))
    tests.append(("register ten", programs.REGISTER_TEN, None))
    tests.append(("verdict above 255", programs.BIG_VERDICT, words_with(0x1234)))
    for value in (MASK64, 0x8000_0000_0000_0000, rng.getrandbits(64), 0):
        tests.append(("descriptor rewritten", programs.DESCRIPTOR, words_with(value)))
    for label, instruction in programs.illegal_instructions():
        tests.append((label, programs.wrapped(instruction), words_with(rng.getrandbits(64), 3)))
    for label, instruction in programs.unused_register_fields():
        tests.append((label, programs.wrapped(instruction), None))

    followers = ["read", "later", "write", "operand", "load", "exit"]
    registers = [(8, 9), (9, 3), (2, 8), (3, 0), (9, 8), (0, 9)]
    for wide in (True, False):
        width = "64" if wide else "32"
        for name in ("div", "mod"):
            for index, follower in enumerate(followers):
                result, operand = registers[index] if follower != "exit" else (0, 8)
                divisor = signed32(rng) >> rng.randrange(28) | 1 << rng.randrange(4)
                tests.append((f"{name} {width} then {follower}",
                              programs.muldiv_hazards([(name, result, operand, follower)], wide, divisor),
                              words_with(rng.getrandbits(64))))
        for index in range(0, len(followers), 2):
            steps = [("mul", *registers[(index + step + 2) % len(registers)], follower)
                     for step, follower in enumerate(followers[index:index + 2])]
            if steps[-1][3] == "exit":
                steps[-1] = ("mul", 0, 9, "exit")
            tests.append((f"mul {width} then {steps[0][3]} and {steps[1][3]}",
                          programs.muldiv_hazards(steps, wide), words_with(rng.getrandbits(64), rng.getrandbits(64))))
    rng.shuffle(tests)
    rounds = pack(tests, case.cores)
    rounds.append([test("far jump forward", programs.far_jump(SLOT_SIZE * 7 + 1, 62, False), None, 7),
                   test("far jump backward", programs.far_jump(1, 62, True), None, 0)])
    pairs = []
    for core in range(case.cores):
        values = [signed32(rng) for _ in range(5)]
        pairs.append(test(f"pairing {core}", programs.pairing(values[0], values[1:]), None, 3, PAIRING_TIMING))
    rounds.append(pairs)
    case.run_tests(rounds)
    return case


# The pairing test runs 63 instructions, which one a cycle would overrun,
# so its late bound pairs words by the rule of the specification.  The
# multiply unit is taken to be free when the result can be read.
PAIRING_TIMING = ebpf.Timing(multiply_latency=12, pairing=True)


def random_run(seed, attempt=0):
    timing = ebpf.Timing(lookup_latency=24)
    case = Case(f"random_{seed}", seed=1000 * attempt + seed, timing=timing)
    rng = case.random
    plan = MapPlan(rng)
    start(case, default=rng.getrandbits(8))
    case.set_entries([SLOT_SIZE * field for field in range(8)])
    keys = []
    for _ in range(24):
        key = random_key(case)
        keys.append(key)
        case.map_set(*plan.place(key, second=rng.random() < 0.3), key, rng.getrandbits(64))
    illegal = [word for _, word in programs.illegal_instructions()]

    def header_words():
        words = case.random_words()
        if rng.random() < 0.6:
            key = rng.choice(keys)
            words[4] = key >> 64
            words[5] = key & MASK64
        return words

    def valid(program):
        memory = [None] * ebpf.SLOTS
        for index, instruction in enumerate(assemble(program)):
            memory[index] = instruction
        for _ in range(12):
            words = header_words()
            try:
                outcome = ebpf.execute(memory, 0, catalpa.words_to_bytes(words),
                                       lambda key: [rng.getrandbits(64)], timing)
            except ModelError:
                return False
            if outcome.exited and outcome.exit_cycle > ebpf.LAST_ISSUE - 4:
                return False
        return True

    for batch in range(3):
        images = [dict() for _ in range(case.cores)]
        for core in range(case.cores):
            for field in range(8):
                while True:
                    program = programs.random_program(
                        rng, illegal=rng.choice(illegal) if rng.random() < 0.1 else None)
                    if valid(program):
                        break
                for index, instruction in enumerate(assemble(program, SLOT_SIZE * field)):
                    images[core][SLOT_SIZE * field + index] = instruction
        case.label(f"programs {batch}")
        case.load_images(images)
        case.label(f"traffic {batch}")
        quiet = True
        restart = 0
        for _ in range(110):
            choice = rng.random()
            gap = rng.choice([16] * 8 + [17, 18, 20, 24, 33])
            if rng.random() < 0.08:
                gap = rng.choice([2, 6, 8, 15])
            if restart == 1:
                first = case.register_write(CONTROL, rng.getrandbits(64) | 1, gap=gap)
            elif choice < 0.80:
                first = case.ordinary(rng.randrange(8), header_words(), gap=gap)
            elif choice < 0.86:
                first = case.register_write(DEFAULT_VERDICT, rng.getrandbits(64), gap=gap)
            elif choice < 0.89 and not restart:
                first = case.register_write(CONTROL, rng.getrandbits(64) & ~1, gap=gap)
                restart = 5
            elif choice < 0.94 and quiet and gap >= 16:
                first = case.register_read(rng.choice([ACCEPTED, DROPPED, DISCARDED, CONTROL, DEFAULT_VERDICT,
                                                       ENTRY + rng.randrange(8)]), gap=gap)
            else:
                bucket, way = rng.randrange(256), rng.randrange(4)
                while (bucket, way) in plan.used:
                    bucket, way = rng.randrange(256), rng.randrange(4)
                first = case.map_set(bucket, way, random_key(case), rng.getrandbits(64), gap=gap)
            quiet = True
            if gap >= 20 and rng.random() < 0.5:
                case.beat(first + 4 + rng.randrange(gap - 7), rng.getrandbits(1),
                          rng.getrandbits(512) & ~(1 << 63))
                quiet = False
            if gap < 16:
                quiet = False
            restart = max(restart - 1, 0)
        case.register_write(CONTROL, 1)
        case.cycle += 64
    case.label("counters")
    for address in (ACCEPTED, DROPPED, DISCARDED):
        case.register_read(address)
    return case


def place_of(plan, key):
    for place, stored in plan.used.items():
        if stored == key:
            return place
    return plan.place(key)


def main(names):
    builders = {
        "workload": workload,
        "lookup": lookup,
        "overrun": overrun,
        "config": config,
        "spacing": spacing,
        "reset": reset,
        "map": map_cases,
        "context": context,
        "instructions": instructions,
        "random_1": lambda attempt: random_run(1, attempt),
        "random_2": lambda attempt: random_run(2, attempt),
        "random_3": lambda attempt: random_run(3, attempt),
    }
    for name in names or builders:
        # a random case whose model run meets an open outcome is drawn again from the next seed
        for attempt in range(10):
            case = builders[name](attempt) if name.startswith("random") else builders[name]()
            try:
                print(case.build(os.path.join(HERE, f"{case.name}.hex")))
                break
            except ModelError as error:
                if not name.startswith("random"):
                    raise
                print(f"{name}: attempt {attempt} dropped: {error}")
        else:
            raise ModelError(f"{name}: no attempt gave a definite outcome")


if __name__ == "__main__":
    main(sys.argv[1:])
