import argparse
import json
import os
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--root", default=".")
parser.add_argument("--bench", required=True)
parser.add_argument("--models", nargs="+", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--timeout", type=int, default=300)
arguments = parser.parse_args()

os.makedirs(arguments.work, exist_ok=True)
lines = []
failures = []


def say(text):
    lines.append(text)
    print(text, flush=True)


def finish():
    if failures:
        say(f"FAIL xprop: {failures[0]}" + (f", and {len(failures) - 1} more" if len(failures) > 1 else ""))
    else:
        say("PASS xprop: no control output unknown after both resets, idle and through one APB access")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


def run(command, log_name):
    try:
        with open(os.path.join(arguments.work, log_name), "w") as log:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        failures.append(f"{command[0]} ran past {arguments.timeout} s")
        finish()


with open(arguments.design) as stream:
    design = json.load(stream)
sources = [os.path.join(arguments.root, path) for path in design["files"]]
macros = [os.path.join(arguments.root, "rtl", "models", f"{name}.sv") for name in design["macros"]]
missing = [path for path in sources + macros + arguments.models + [arguments.bench] if not os.path.exists(path)]
if missing:
    failures.append(f"{missing[0]} is missing")
    finish()
say(f"source: RTL of {design['top']} from {arguments.root} ({len(sources)} files), macro models {', '.join(design['macros'])}, "
    f"own clock gate model")
say("simulator: Icarus Verilog, iverilog -g2012, four-state")

# compile and run
image = os.path.join(arguments.work, "xprop.vvp")
started = time.time()
if run(["iverilog", "-g2012", "-s", "xprop_tb", "-o", image, arguments.bench] + sources + macros + arguments.models, "compile.log"):
    failures.append(f"iverilog failed, see {arguments.work}/compile.log")
    finish()
if run(["vvp", "-n", image], "run.log"):
    failures.append(f"vvp failed, see {arguments.work}/run.log")
    finish()
with open(os.path.join(arguments.work, "run.log")) as stream:
    output = stream.read()
say(f"run: {time.time() - started:.1f} s")
sequence = re.search(r"^sequence reset (\d+) checked (\d+) idle (\d+)$", output, re.M)
if sequence is None:
    failures.append(f"the run reported no sequence, see {arguments.work}/run.log")
    finish()
say(f"sequence: both resets low for {sequence.group(1)} apb_clk cycles and checked from the {sequence.group(2)}th on, "
    f"{sequence.group(3)} core_clk cycles idle after their release, then one APB read, every other input at 0")

# Outputs are sampled at every edge of either clock from the fifth apb_clk
# edge of the reset on.
say("")
say("| output | samples | unknown | first unknown (ps) |")
say("|---|---|---|---|")
outputs = re.findall(r"^output (\S+) samples (\d+) unknown (\d+) first (\d+)$", output, re.M)
for name, samples, unknown, first in outputs:
    say(f"| {name} | {samples} | {unknown} | {first if int(unknown) else '-'} |")
    if int(samples) == 0:
        failures.append(f"{name} was never sampled")
    if int(unknown):
        failures.append(f"{name} is X or Z in {unknown} of {samples} samples, first at {first} ps")
if len(outputs) != 6:
    failures.append(f"the run reported {len(outputs)} outputs of 6, see {arguments.work}/run.log")

access = re.search(r"^access STATUS cycles (\d+) complete (\d) data (\S+) samples (\d+) unknown (\d+)$", output, re.M)
if access is None:
    failures.append(f"the run reported no APB access, see {arguments.work}/run.log")
    finish()
cycles, complete, data, samples, unknown = access.groups()
say("")
say(f"APB read of STATUS: {'completed' if complete == '1' else 'not completed'} after {cycles} apb_clk cycles, "
    f"apb_prdata {data}, unknown in {unknown} of {samples} samples with apb_pready high")
if complete != "1":
    failures.append("the APB read did not complete")
if int(unknown) or "x" in data.lower() or "z" in data.lower():
    failures.append(f"apb_prdata is {data} with apb_pready high")
finish()
