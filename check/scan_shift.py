import argparse
import os
import re
import subprocess
import sys
import time

import netlist_graph

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--models", nargs="+", required=True)
parser.add_argument("--bench", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--build-timeout", type=int, default=1200)
parser.add_argument("--run-timeout", type=int, default=300)
arguments = parser.parse_args()

os.makedirs(arguments.work, exist_ok=True)
lines = []
failures = []


def say(text):
    lines.append(text)
    print(text, flush=True)


def finish():
    if failures:
        say("")
        for failure in failures:
            say(f"failure: {failure}")
        say(f"FAIL scan_shift: {failures[0]}" + (f", and {len(failures) - 1} more" if len(failures) > 1 else ""))
    else:
        say(f"PASS scan_shift: {arguments.chains} chains shifted their full length on {arguments.netlist}")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


# chains traced from the netlist
started = time.time()
try:
    ports = netlist_graph.model_ports(arguments.models)
    netlist = netlist_graph.Netlist(arguments.netlist, ports)
    netlist.build()
except (OSError, netlist_graph.NetlistError) as error:
    failures.append(f"the netlist could not be read: {error}")
    finish()

scan_flops = sorted(name for name, (cell, _) in netlist.instances.items() if netlist_graph.is_scan_flop(cell))
plain_flops = sorted(name for name, (cell, _) in netlist.instances.items() if re.match(r"(DFF|ASYNC_DFF)", cell))
inputs = [port for port in netlist.top_ports if port.startswith("scan_in[")]
say(f"netlist: {arguments.netlist}, {len(netlist.instances)} cells, {len(scan_flops)} scan flops, "
    f"{len(plain_flops)} flops without scan")
if len(inputs) != arguments.chains:
    failures.append(f"the netlist has {len(inputs)} scan inputs, not {arguments.chains}")
if plain_flops:
    failures.append(f"{len(plain_flops)} flops have no scan input, for example {plain_flops[0]}")

chains = [netlist_graph.trace(netlist, index) for index in range(arguments.chains)]
chained = set()
say("")
say("| chain | flops | apb_clk | core_clk | lockup after | inversions | reaches scan_out |")
say("|---|---|---|---|---|---|---|")
for chain in chains:
    flops = chain.flops
    chained.update(flops)
    clocks = [netlist_graph.clock_root(netlist, netlist.net(name, "CLK")) for name in flops]
    lockup = "-"
    if chain.latches:
        position = [name for name, _ in chain.members].index(chain.latches[0])
        lockup = f"flop {position}, on {netlist_graph.clock_root(netlist, netlist.net(chain.latches[0], 'CLK'))}"
    say(f"| {chain.index} | {len(flops)} | {clocks.count('apb_clk')} | {clocks.count('core_clk')} | {lockup} | "
        f"{chain.inversions} | {'yes' if chain.complete else 'no'} |")
    for problem in chain.problems:
        failures.append(f"chain {chain.index} {problem}")
    others = len(clocks) - clocks.count("apb_clk") - clocks.count("core_clk")
    if others:
        failures.append(f"chain {chain.index} has {others} flops whose clock leads to neither clock port")
off_chain = [name for name in scan_flops if name not in chained]
if off_chain:
    failures.append(f"{len(off_chain)} scan flops are on no traced chain, for example {off_chain[0]}")
say(f"trace: {len(chained)} of {len(scan_flops)} scan flops on the chains, {time.time() - started:.0f} s")

# shift simulation
model_files = arguments.models
build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O1",
         "--x-assign", "unique", "--x-initial", "unique", "-j", str(arguments.threads),
         "--build-jobs", str(arguments.threads), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         "--top-module", "scan_shift_tb",
         "-Mdir", os.path.join(arguments.work, "verilator"), arguments.bench, arguments.netlist] + model_files
started = time.time()
try:
    with open(os.path.join(arguments.work, "build.log"), "w") as log:
        result = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.build_timeout)
except subprocess.TimeoutExpired:
    failures.append(f"the simulator build ran past {arguments.build_timeout} s")
    finish()
if result.returncode != 0:
    failures.append(f"the simulator build failed, see {arguments.work}/build.log")
    finish()
say("")
say(f"build: Verilator, cells from the SS Liberty by Yosys read_liberty, own clock gate model, {time.time() - started:.0f} s")

plusargs = ["+verilator+rand+reset+2", "+verilator+seed+7"]
for chain in chains:
    length = len(chain.flops) if chain.complete else 0
    plusargs += [f"+length{chain.index}={length}", f"+parity{chain.index}={chain.inversions % 2}"]
started = time.time()
try:
    result = subprocess.run([os.path.join(arguments.work, "verilator", "Vscan_shift_tb")] + plusargs,
                            capture_output=True, text=True, timeout=arguments.run_timeout)
except subprocess.TimeoutExpired:
    failures.append(f"the simulation ran past {arguments.run_timeout} s")
    finish()
with open(os.path.join(arguments.work, "run.log"), "w") as log:
    log.write(result.stdout + result.stderr)
results = {}
for line in result.stdout.splitlines():
    match = re.match(r"chain (\d+) length (\d+) parity (\d+) shifted (-?\d+) compared (\d+) mismatches (\d+)$", line)
    if match:
        results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
if result.returncode != 0 or len(results) != arguments.chains:
    failures.append(f"the simulation ended without a result for every chain, see {arguments.work}/run.log")
    finish()
cycles = re.search(r"scan_shift_tb: (\d+) cycles", result.stdout)
say(f"simulation: scan_en 1, both resets released, both clocks in phase at 10 ns, "
    f"{cycles.group(1) if cycles else '?'} cycles, {time.time() - started:.1f} s")
say("")
say("| chain | traced flops | flops shifted | bits compared | mismatches |")
say("|---|---|---|---|---|")
for index in range(arguments.chains):
    length, _, shifted, compared, mismatches = results[index]
    say(f"| {index} | {length if length else 'untraced'} | {shifted if shifted >= 0 else 'marker lost'} | {compared} | {mismatches} |")
    if length == 0:
        continue
    if shifted != length:
        failures.append(f"chain {index} shifted through {shifted} flops, not {length}" if shifted >= 0
                        else f"chain {index} lost the marker")
    if mismatches or compared == 0:
        failures.append(f"chain {index} gave {mismatches} wrong bits of {compared}")
finish()
