#!/usr/bin/env python3
"""Activity of the workload case over its measured stream, by the model.

    python3 model/workload_rates.py [--cases DIR]
"""

import argparse
import os
import sys
import tempfile

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import catalpa  # noqa: E402
import ebpf  # noqa: E402

LOADS = (0x61, 0x69, 0x71, 0x79)
STORES = (0x62, 0x6A, 0x72, 0x7A, 0x63, 0x6B, 0x73, 0x7B)
COPY_SLOTS = range(4, 20)
DRAIN_SLOTS = range(62, 78)

NOTES = """\
The model issues instructions in order between two bounds and does not model
the design's pairing, fetch or lookup queues. The early bound issues two
instructions in every cycle from slot cycle 7, and the late bound one a cycle
with the model's assumed latencies, so the design's issue rate is not given
here. A pair is two instructions that the bound issues in one cycle.
Probes come from the map as the header was accepted: a hit in the first
bucket takes one probe, anything else two. Every probe reads all four key
and all four value macros. The pending table is written once a lookup and
read once a result, counted here as one read a lookup. Program words count a
read for each run of consecutive instructions in one program word. Context
loads before slot cycle 20 read the header buffer, not the context memory.
The header copy (slot cycles 4 to 19) and the drain (62 to 77) come from the
slot table of the interface specification."""


class Recorder(ebpf.Interpreter):
    """The interpreter, noting each instruction as it issues."""

    def __init__(self, *args, map_, **options):
        super().__init__(*args, **options)
        self.map = map_
        self.issued = []

    def step(self, word):
        opcode, dst, src, offset, _ = ebpf.decode(word)
        slot = self.pc
        access = None
        if opcode in LOADS + STORES:
            base = self.registers[src] if opcode in LOADS else self.registers[dst]
            address = (base + offset) & 0x3FF
            size = ebpf.SIZE_BYTES[opcode & 0x18]
            region = "context" if address < 0x200 else "stack"
            access = (region, opcode in STORES, 2 if (address % 8) + size > 8 else 1)
        probes = None
        if opcode == 0xE5 and dst <= 10 and src <= 10:
            key = (self.registers[dst] << 64) | self.registers[src]
            probes = 1 if self.map.probe(catalpa.first_bucket(key), key) is not None else 2
        result = super().step(word)
        self.issued.append((self.now(), slot, access, probes))
        return result


def run(header, clock, timing):
    recorder = Recorder(header.memory, header.entry, header.context, lambda key: [header.map.lookup(key)],
                        clock, timing, map_=header.map)
    recorder.run()
    return recorder.issued


def measure(case, clock):
    first, last = case.figures
    inside = range(first, last + 1)
    counts = dict.fromkeys(["pairs", "instructions", "lookups", "memory", "first probes", "second probes",
                            "program words", "stack reads", "stack writes", "context reads (program)",
                            "context reads (drain)", "context writes (program)", "context writes (copy)",
                            "header buffer reads", "pending writes", "pending reads", "map writes"], 0)
    for header in case.headers:
        if not header.accepted:
            continue
        for slot in COPY_SLOTS:
            counts["context writes (copy)"] += header.cycle + slot in inside
        for slot in DRAIN_SLOTS:
            counts["context reads (drain)"] += header.cycle + slot in inside
        if header.is_config and header.kind in (catalpa.KIND_MAP_SET, catalpa.KIND_MAP_CLEAR):
            counts["map writes"] += header.cycle in inside
        if header.outcome is None:
            continue
        issued = run(header, clock, case.timings.get(header.cycle, case.timing))
        per_cycle = {}
        previous = None
        for cycle, slot, access, probes in issued:
            if previous is None or slot != previous + 1 or slot // 2 != previous // 2:
                counts["program words"] += header.cycle + cycle in inside
            previous = slot
            if header.cycle + cycle not in inside:
                continue
            per_cycle[cycle] = per_cycle.get(cycle, 0) + 1
            counts["instructions"] += 1
            if probes:
                counts["lookups"] += 1
                counts["pending writes"] += 1
                counts["pending reads"] += 1
                counts["first probes"] += 1
                counts["second probes"] += probes == 2
            if access:
                region, store, words = access
                counts["memory"] += 1
                if region == "stack":
                    counts["stack writes" if store else "stack reads"] += words
                elif store:
                    counts["context writes (program)"] += words
                elif cycle < ebpf.CONTEXT_STORE:
                    counts["header buffer reads"] += words
                else:
                    counts["context reads (program)"] += words
        counts["pairs"] += sum(1 for number in per_cycle.values() if number == 2)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cases", default=os.path.join(HERE, "..", "tests", "cases"),
                        help="folder of generate.py and its modules")
    arguments = parser.parse_args()
    sys.path.insert(0, os.path.abspath(arguments.cases))
    import generate

    case = generate.workload()
    with tempfile.TemporaryDirectory() as folder:
        case.build(os.path.join(folder, "workload.hex"))
    first, last = case.figures
    cycles = last - first + 1
    core_cycles = case.cores * cycles
    bounds = {clock: measure(case, clock) for clock in ("early", "late")}
    for counts in bounds.values():
        counts["probes"] = counts["first probes"] + counts["second probes"]

    starts = [header.cycle for header in case.headers if header.accepted and first <= header.cycle <= last]
    gaps = [later - earlier for earlier, later in zip(starts, starts[1:])]

    def table(title, rows, divisor):
        print(f"{title:<36}{'early':>8}{'late':>8}")
        for label, key in rows:
            early, late = (bounds[clock][key] / divisor for clock in ("early", "late"))
            print(f"{label:<36}{early:>8.3f}{late:>8.3f}")
        print()

    print(f"window: cycles {first} to {last} ({cycles} cycles, {len(starts)} headers, {case.cores} cores)")
    print()
    table("per core-cycle", [("instruction pairs issued", "pairs"), ("instructions issued", "instructions"),
                             ("lookups issued", "lookups"), ("loads and stores issued", "memory")], core_cycles)
    table("map engine, per cycle", [("lookups issued", "lookups"), ("first probes", "first probes"),
                                    ("second probes", "second probes"), ("probes", "probes"),
                                    ("map writes", "map writes")], cycles)
    table("accesses per macro and cycle", [
        ("program memory reads", "program words"), ("stack reads", "stack reads"), ("stack writes", "stack writes"),
        ("context reads by loads", "context reads (program)"), ("context reads by the drain", "context reads (drain)"),
        ("context writes by stores", "context writes (program)"),
        ("context writes by the copy", "context writes (copy)"),
        ("pending table writes", "pending writes"), ("pending table reads", "pending reads")], core_cycles)
    table("accesses per map macro and cycle", [("key macro reads", "probes"), ("value macro reads", "probes"),
                                               ("key and value writes, one way", "map writes")], cycles)
    table("header buffer, per core-cycle", [("loads that read the header", "header buffer reads")], core_cycles)
    print("header interval (cycles): "
          f"min {min(gaps)}, max {max(gaps)}, mean {sum(gaps) / len(gaps):.2f}")
    print()
    print(NOTES)


if __name__ == "__main__":
    main()
