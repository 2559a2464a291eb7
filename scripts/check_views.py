#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="time the routed block and its Liberty model at each corner and compare port slacks")
parser.add_argument("views")
parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
parser.add_argument("--model", default="{views}/catalpa_{corner}.lib", help="model file, with {views} and {corner} filled in")
parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=1800, help="s for each timing run")
parser.add_argument("--work", default=None)
parser.add_argument("--asynchronous", nargs="*", default=[],
                    help="inputs bounded by a delay that ignores clock latency, whose setup is not compared")
arguments = parser.parse_args()

views = arguments.views
work = arguments.work or os.path.join(views, "check")
os.makedirs(work, exist_ok=True)
failures = []


def fail(line):
    failures.append(line)
    print("FAIL " + line, flush=True)


# wrapper with the block's own port list around one instance of the model
def write_wrapper(netlist, path):
    with open(netlist) as text:
        header = []
        opened = False
        for line in text:
            if opened and line.strip() and not re.match(r"\s*(input|output|inout)\b", line):
                break
            opened = opened or ");" in line
            header.append(line)
    declarations = "".join(header)
    match = re.search(r"module\s+catalpa\s*\((.*?)\);", declarations, re.S)
    if not match:
        raise RuntimeError(f"no module catalpa in {netlist}")
    ports = [name.strip() for name in match.group(1).split(",")]
    body = declarations[match.end():]
    connections = ",\n    ".join(f".{name}({name})" for name in ports)
    with open(path, "w") as wrapper:
        wrapper.write(f"module catalpa_model ({', '.join(ports)});\n{body}\n")
        wrapper.write(f" catalpa model (\n    {connections});\nendmodule\n")
    return len(ports)


def run_side(side, corner, model, wrapper, threads):
    out = os.path.join(work, f"{side}_{corner.lower()}.txt")
    log = os.path.join(work, f"{side}_{corner.lower()}.log")
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ, CHECK_VIEWS=views, CHECK_CORNER=corner, CHECK_OUT=out, CHECK_SIDE=side,
                       CHECK_MODEL=model, CHECK_WRAPPER=wrapper, CHECK_THREADS=str(threads))
    try:
        with open(log, "w") as stream:
            status = subprocess.run(["sta", "-no_init", "-exit", "scripts/check_views.tcl"], env=environment,
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"{corner} {side}: sta ran over {arguments.timeout} s, see {log}")
        return None
    except OSError as error:
        fail(f"{corner} {side}: sta did not start: {error}")
        return None
    if status != 0 or not os.path.exists(out):
        fail(f"{corner} {side}: sta exited {status} without a result, see {log}")
        return None
    with open(log) as stream:
        errors = [line.strip() for line in stream if line.startswith("Error")]
    if errors:
        fail(f"{corner} {side}: {errors[0][:200]}")
        return None
    slacks = {}
    with open(out) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 4 or fields[0] not in ("input", "output"):
                fail(f"{corner} {side}: line {number} of {out} not understood: {line.strip()}")
                return None
            slacks[fields[1]] = (fields[0], parse(fields[2]), parse(fields[3]))
    return slacks


def parse(value):
    return None if value == "INF" else float(value)


wrapper = os.path.join(work, "catalpa_model.v")
netlist = os.path.join(views, "catalpa.v")
try:
    print(f"check_views: wrapper of {write_wrapper(netlist, wrapper)} ports from {netlist}")
except (OSError, RuntimeError) as error:
    fail(f"wrapper: {error}")

compared = 0
passed = 0
skipped = 0
corners = arguments.corners if not failures else []
models = {corner: arguments.model.format(views=views, corner=corner.lower()) for corner in corners}
for corner, model in list(models.items()):
    if not os.path.exists(model):
        fail(f"{corner}: no model {model}")
        del models[corner]
        continue
    # the clock pin's insertion delay, as clock tree arcs
    with open(model) as stream:
        text = stream.read()
    clock = re.search(r'pin\("?clk"?\) \{(.*?)\n    \}', text, re.S)
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        if not clock or f"timing_type : {kind};" not in clock.group(1):
            fail(f"{corner}: clk in {model} has no {kind} arc")

# the blocks side by side, a share of the threads each
share = max(1, arguments.threads // max(1, len(models)))
with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, len(models))) as pool:
    blocks = {corner: pool.submit(run_side, "block", corner, model, wrapper, share) for corner, model in models.items()}
    blocks = {corner: future.result() for corner, future in blocks.items()}

for corner, model in models.items():
    block = blocks[corner]
    modelled = run_side("model", corner, model, wrapper, 1)
    if block is None or modelled is None:
        continue
    if not block:
        fail(f"{corner}: the block reported no ports")
        continue
    worst = 0.0
    corner_failures = len(failures)
    for port in sorted(set(block) | set(modelled)):
        if port not in block or port not in modelled:
            fail(f"{corner} {port}: only in the {'block' if port in block else 'model'}")
            continue
        direction = block[port][0]
        for index, check in ((1, "setup"), (2, "hold")):
            flat, model_slack = block[port][index], modelled[port][index]
            # A Liberty check arc counts from the clock pin through the insertion delay, so it
            # cannot carry a bound that ignores clock latency; such a port is shown, not judged.
            if port in arguments.asynchronous and check == "setup":
                shown = ["no path" if value is None else f"{value:.2f} ps" for value in (flat, model_slack)]
                print(f"SKIP {corner} {direction} {port} setup: block {shown[0]}, model {shown[1]}, "
                      f"asynchronous input, not comparable", flush=True)
                skipped += 1
                continue
            compared += 1
            if flat is None and model_slack is None:
                passed += 1
                continue
            if flat is None or model_slack is None:
                shown = ["no path" if value is None else f"{value:.2f} ps" for value in (flat, model_slack)]
                fail(f"{corner} {direction} {port} {check}: block {shown[0]}, model {shown[1]}")
                continue
            difference = model_slack - flat
            if abs(difference) > arguments.tolerance:
                fail(f"{corner} {direction} {port} {check}: block {flat:.2f} ps, model {model_slack:.2f} ps, "
                     f"off by {difference:+.2f} ps")
            else:
                worst = max(worst, abs(difference))
                passed += 1
    print(f"check_views: {corner}: {len(block)} ports, {len(failures) - corner_failures} over {arguments.tolerance} ps, "
          f"the others within {worst:.2f} ps", flush=True)

print(f"{passed} passed, {len(failures)} failed, {skipped} skipped")
sys.exit(1 if failures or not compared else 0)
