include = ["signoff/catalpa_1250.limits.toml", "flow/catalpa/bumps.toml"]
name = "catalpa_1250"
design = "grade/design.json"
# the audit of the constraints visits each of 1,065 ports and needs over an hour a mode
patience = 3

[files]
synth = "build/grade/flow/results/catalpa.v"
def = "build/grade/flow/results/route.def"
gds = "build/grade/flow/results/catalpa.gds"

[frozen]
start = "build/flow/results/route.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V8"]
reason = "release 1.2 is the 1.25 GHz grade of release 1.1, placed and routed anew in release 1.0's slot of the chip: its ports, pins, outline, bumps and grid stay, and the project's own check holds the rest of the grid"

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/catalpa_1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/catalpa_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizer, and rst_n stays high while the chains shift and capture"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout; scan_en low keeps every scan flop in capture"

# power is averaged over the steady stream of the workload run, without its configuration
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# planted faults of release 1.1's patched logic, whose function the grade keeps

[[fault]]
name = "destination_eleven"
build = "patch -s -p4 -d build/grade/source < eco/faults/destination_eleven.patch"
fails = "bench"
needs = ["build/grade/source/tests/cases/map.hex"]

[[fault]]
name = "lane1_gate_follows_valid"
build = "patch -s -p4 -d build/grade/source < eco/faults/lane1_gate_follows_valid.patch"
fails = "bench"
needs = ["build/grade/source/tests/cases/map.hex"]

[[fault]]
name = "no_wait_on_destination"
build = "patch -s -p4 -d build/grade/source < eco/faults/no_wait_on_destination.patch"
fails = "bench"
needs = ["build/grade/source/tests/cases/map.hex"]

[[fault]]
name = "odd_half_taken"
build = "patch -s -p4 -d build/grade/source < eco/faults/odd_half_taken.patch"
fails = "bench"
needs = ["build/grade/source/tests/cases/map.hex"]

[[fault]]
name = "partner_issued"
build = "patch -s -p4 -d build/grade/source < eco/faults/partner_issued.patch"
fails = "bench"
needs = ["build/grade/source/tests/cases/map.hex"]

[[fault]]
name = "partner_offset_unchecked"
build = "patch -s -p4 -d build/grade/source < eco/faults/partner_offset_unchecked.patch"
fails = "bench"
needs = ["build/grade/source/tests/cases/map.hex"]

[[fault]]
name = "partner_unchecked"
build = "patch -s -p4 -d build/grade/source < eco/faults/partner_unchecked.patch"
fails = "bench"
needs = ["build/grade/source/tests/cases/map.hex"]

[[fault]]
name = "source_unchecked"
build = "patch -s -p4 -d build/grade/source < eco/faults/source_unchecked.patch"
fails = "bench"
needs = ["build/grade/source/tests/cases/map.hex"]

[[fault]]
name = "upper_half_sign"
build = "patch -s -p4 -d build/grade/source < eco/faults/upper_half_sign.patch"
fails = "bench"
needs = ["build/grade/source/tests/cases/map.hex"]

# planted faults of the grade's bench

[[fault]]
name = "illegal_flag_unguarded"
build = "patch -s -p4 -d build/grade/source < grade/faults/illegal_flag_unguarded.patch"
fails = "bench"
needs = ["build/grade/source/tests/cases/map.hex"]

[[fault]]
name = "jump_landing"
build = "patch -s -p4 -d build/grade/source < grade/faults/jump_landing.patch"
fails = "bench"
needs = ["build/grade/source/tests/cases/map.hex"]

[[fault]]
name = "memory_flags_cleared"
build = "patch -s -p4 -d build/grade/source < grade/faults/memory_flags_cleared.patch"
fails = "bench"
needs = ["build/grade/source/tests/cases/map.hex"]

[[fault]]
name = "partner_valid_past_jump"
build = "patch -s -p4 -d build/grade/source < grade/faults/partner_valid_past_jump.patch"
fails = "bench"
needs = ["build/grade/source/tests/cases/map.hex"]

[[fault]]
name = "r10_write_keeps_frame"
build = "patch -s -p4 -d build/grade/source < grade/faults/r10_write_keeps_frame.patch"
fails = "bench"
needs = ["build/grade/source/tests/cases/map.hex"]

[[fault]]
name = "r10_write_pairs"
build = "patch -s -p4 -d build/grade/source < grade/faults/r10_write_pairs.patch"
fails = "bench"
needs = ["build/grade/source/tests/cases/map.hex"]

# planted faults of the mends of release 1.2.1

[[fault]]
name = "stale_kept"
build = "patch -s -p4 -d build/grade/source < grade/faults/stale_kept.patch"
fails = "bench"
needs = ["build/grade/source/tests/cases/map.hex"]

[[fault]]
name = "stale_result_holds_pair"
build = "patch -s -p4 -d build/grade/source < grade/faults/stale_result_holds_pair.patch"
fails = "bench"
needs = ["build/grade/source/tests/cases/map.hex"]
