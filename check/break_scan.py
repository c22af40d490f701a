import argparse
import re
import sys

import netlist_graph

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--models", nargs="+", required=True)
parser.add_argument("--tie-chain", type=int, required=True)
parser.add_argument("--enable-chain", type=int, required=True)
arguments = parser.parse_args()

netlist = netlist_graph.Netlist(arguments.source, netlist_graph.model_ports(arguments.models))
netlist.build()
with open(arguments.source) as stream:
    text = stream.read()


# one pin of one instance tied low in the text of the netlist
def tie(text, name, pin):
    cell = netlist.instances[name][0]
    start = re.search(r"\b" + cell + r"\s+(\\" + re.escape(name) + r"|" + re.escape(name) + r")\s+\(", text)
    if start is None:
        sys.exit(f"break_scan: {name} is not in {arguments.source}")
    end = text.index(";", start.end())
    body, count = re.subn(r"\." + pin + r"\((\\\S+\s*|[^)]*)\)", f".{pin}(1'b0)", text[start.end():end])
    if count != 1:
        sys.exit(f"break_scan: {name} has {count} {pin} pins")
    return text[:start.end()] + body + text[end:]


# The tracer follows SI, so a tied SI breaks the trace, while a scan enable
# tied low leaves the structure whole and only the shift shows it.
for chain_index, pin in ((arguments.tie_chain, "SI"), (arguments.enable_chain, "SE")):
    chain = netlist_graph.trace(netlist, chain_index)
    flops = chain.flops
    if not chain.complete or len(flops) < 3:
        sys.exit(f"break_scan: chain {chain_index} does not trace whole in {arguments.source}")
    name = flops[len(flops) // 2]
    text = tie(text, name, pin)
    print(f"break_scan: chain {chain_index}, flop {len(flops) // 2} of {len(flops)} ({name}), {pin} tied low")

with open(arguments.output, "w") as stream:
    stream.write(text)
