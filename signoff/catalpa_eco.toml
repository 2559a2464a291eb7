include = ["signoff/catalpa.limits.toml", "flow/catalpa/bumps.toml"]
name = "catalpa-eco"
design = "eco/design.json"
# the audit of the constraints visits each of 1,065 ports and needs over an hour a mode
patience = 3

[files]
synth = "build/eco/flow/results/catalpa.v"
def = "build/eco/flow/results/route.def"
gds = "build/eco/flow/results/catalpa.gds"

[frozen]
start = "build/flow/results/route.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "M9", "V8"]
reason = "release 1.1 is a functional ECO on the routed database of release 1.0"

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
sdc = ["constraints/catalpa_func.sdc"]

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

# planted faults of the patched logic, applied to the patched copy, which build/ holds

[[fault]]
name = "destination_eleven"
build = "patch -s -p4 -d build/eco/source < eco/faults/destination_eleven.patch"
fails = "bench"
needs = ["build/eco/source/tests/cases/map.hex"]

[[fault]]
name = "lane1_gate_follows_valid"
build = "patch -s -p4 -d build/eco/source < eco/faults/lane1_gate_follows_valid.patch"
fails = "bench"
needs = ["build/eco/source/tests/cases/map.hex"]

[[fault]]
name = "no_wait_on_destination"
build = "patch -s -p4 -d build/eco/source < eco/faults/no_wait_on_destination.patch"
fails = "bench"
needs = ["build/eco/source/tests/cases/map.hex"]

[[fault]]
name = "odd_half_taken"
build = "patch -s -p4 -d build/eco/source < eco/faults/odd_half_taken.patch"
fails = "bench"
needs = ["build/eco/source/tests/cases/map.hex"]

[[fault]]
name = "partner_issued"
build = "patch -s -p4 -d build/eco/source < eco/faults/partner_issued.patch"
fails = "bench"
needs = ["build/eco/source/tests/cases/map.hex"]

[[fault]]
name = "partner_offset_unchecked"
build = "patch -s -p4 -d build/eco/source < eco/faults/partner_offset_unchecked.patch"
fails = "bench"
needs = ["build/eco/source/tests/cases/map.hex"]

[[fault]]
name = "partner_unchecked"
build = "patch -s -p4 -d build/eco/source < eco/faults/partner_unchecked.patch"
fails = "bench"
needs = ["build/eco/source/tests/cases/map.hex"]

[[fault]]
name = "source_unchecked"
build = "patch -s -p4 -d build/eco/source < eco/faults/source_unchecked.patch"
fails = "bench"
needs = ["build/eco/source/tests/cases/map.hex"]

[[fault]]
name = "upper_half_sign"
build = "patch -s -p4 -d build/eco/source < eco/faults/upper_half_sign.patch"
fails = "bench"
needs = ["build/eco/source/tests/cases/map.hex"]

# the ECO's own bounds: twice what the first patch measured (run eco-1)
[[goal]]
figure = "cells_added"
max = 1002

[[goal]]
figure = "nets_rerouted"
max = 2954
