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
