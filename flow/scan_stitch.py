import math
import sys

import odb

import plan

source, output, chain_file = sys.argv[1:4]
scan = plan.settings()["scan"]
chains = scan["chains"]
column_um = 8.0

design, tcl = plan.session()
tcl(f"read_db {source}")
block = design.getBlock()
db = block.getDataBase()

flops = plan.scan_flops(block)
domain = {}
for inst in flops:
    domain[inst.getName()] = plan.clock_root(inst.findITerm("CLK"))
    if domain[inst.getName()] is None:
        sys.exit(f"scan_stitch.py: the clock of {inst.getName()} leads to no clock port")


# clock domains and asynchronous inputs that reach a net through logic alone
cone = {}
pending = set()


def sources(net):
    if net is None:
        return frozenset()
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        key = current.getId()
        if key in cone or (key in pending and not expanded):
            continue
        start = plan.driver(current)
        if start is None:
            cone[key] = frozenset()
        elif isinstance(start, odb.dbBTerm):
            cone[key] = frozenset([start.getName()]) if start.getName() in scan["asynchronous"] else frozenset()
        elif plan.is_sequential(start.getInst()):
            clock = start.getInst().findITerm("CLK") or start.getInst().findITerm("clk")
            cone[key] = frozenset([plan.clock_root(clock) if clock else None])
        else:
            inputs = [pin.getNet() for pin in start.getInst().getITerms() if pin.isInputSignal() and pin.getNet()]
            if expanded:
                pending.discard(key)
                cone[key] = frozenset().union(*[cone.get(upstream.getId(), frozenset()) for upstream in inputs])
            else:
                pending.add(key)
                stack.append((current, True))
                stack.extend((upstream, False) for upstream in inputs if upstream.getId() not in cone)
    return cone[net.getId()]


# A flop that samples another domain or an asynchronous input is taken as a
# synchroniser's first stage, and no chain may end on it.
first_stage = set()
for inst in flops:
    foreign = sources(inst.findITerm("D").getNet()) - {domain[inst.getName()]}
    if foreign:
        first_stage.add(inst.getName())


def centre(inst):
    box = inst.getBBox()
    return plan.microns(block, (box.xMin() + box.xMax()) / 2), plan.microns(block, (box.yMin() + box.yMax()) / 2)


def snake(insts):
    def key(inst):
        x, y = centre(inst)
        column = math.floor(x / column_um)
        return column, y if column % 2 == 0 else -y
    return sorted(insts, key=key)


apb = snake([inst for inst in flops if domain[inst.getName()] == scan["apb_clock"]])
core = snake([inst for inst in flops if domain[inst.getName()] != scan["apb_clock"]])
others = {domain[inst.getName()] for inst in core} - {scan["core_clock"]}
if others:
    sys.exit(f"scan_stitch.py: flops on clocks {sorted(others)} fit no chain")

# balanced lengths, chain 7 starting with the apb_clk flops
total = len(flops)
lengths = [total // chains + (1 if index < total % chains else 0) for index in range(chains)]
lengths.sort(reverse=True)
if len(apb) > lengths[scan["apb_chain"]]:
    sys.exit(f"scan_stitch.py: {len(apb)} apb_clk flops do not fit one chain of {lengths[scan['apb_chain']]}")
order = []
start = 0
for index in range(chains):
    count = lengths[index] - (len(apb) if index == scan["apb_chain"] else 0)
    order.append(core[start:start + count])
    start += count


def distance(first, second):
    (x_first, y_first), (x_second, y_second) = centre(first), centre(second)
    return abs(x_first - x_second) + abs(y_first - y_second)


if apb:
    segment = order[scan["apb_chain"]]
    if segment and distance(apb[-1], segment[-1]) < distance(apb[-1], segment[0]):
        segment.reverse()


def settle(members):
    for position in range(len(members) - 1, -1, -1):
        if members[position].getName() not in first_stage:
            members.append(members.pop(position))
            return
    sys.exit("scan_stitch.py: a chain holds synchroniser first stages alone")


for members in order:
    settle(members)
if apb:
    settle(apb)


def net_of(iterm):
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, block.makeNewNetName())
        iterm.connect(net)
    return net


def link(net, inst):
    pin = inst.findITerm("SI")
    if pin.getNet() is not None:
        sys.exit(f"scan_stitch.py: {inst.getName()}/SI is connected already")
    pin.connect(net)


def sweep(net):
    # The RTL ties scan_out low, through buffers that synthesis may add, and
    # that logic drives nothing once the chain takes the port.
    loads = [term for term in net.getITerms() if term.isInputSignal()]
    if loads or net.getBTermCount() > 0:
        return
    source = plan.driver(net)
    if not isinstance(source, odb.dbITerm):
        odb.dbNet_destroy(net)
        return
    inst = source.getInst()
    if not inst.getMaster().getName().startswith(("BUF", "INV", "TIELO", "TIEHI")):
        return
    inputs = [term.getNet() for term in inst.getITerms() if term.isInputSignal() and term.getNet() is not None]
    odb.dbInst_destroy(inst)
    odb.dbNet_destroy(net)
    for upstream in inputs:
        sweep(upstream)


swept = []
listing = []
for index, members in enumerate(order):
    port_in = block.findBTerm(f"scan_in[{index}]")
    port_out = block.findBTerm(f"scan_out[{index}]")
    chain = (apb if index == scan["apb_chain"] else []) + members
    net = port_in.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_in[{index}]")
        port_in.connect(net)
    lines = []
    for position, inst in enumerate(chain):
        link(net, inst)
        lines.append(f"{inst.getName()} {domain[inst.getName()]}")
        net = net_of(inst.findITerm("QN"))
        if index == scan["apb_chain"] and apb and inst is apb[-1]:
            lockup = odb.dbInst_create(block, db.findMaster(scan["lockup"]), scan["lockup_name"])
            lockup.findITerm("D").connect(net)
            lockup.findITerm("CLK").connect(inst.findITerm("CLK").getNet())
            after = members[0] if members else None
            x, y = centre(inst)
            if after is not None:
                x = (x + centre(after)[0]) / 2
                y = (y + centre(after)[1]) / 2
            lockup.setLocation(plan.dbu(block, x), plan.dbu(block, y))
            lockup.setPlacementStatus("PLACED")
            net = odb.dbNet_create(block, f"{scan['lockup_name']}_q")
            lockup.findITerm("Q").connect(net)
            lines.append(f"{scan['lockup_name']} lockup")

    old = port_out.getNet()
    if old is not None:
        port_out.disconnect()
        swept.append(old)
    port_out.connect(net)
    listing.append((index, len(chain), lines))

instances = len(list(block.getInsts()))
for net in swept:
    sweep(net)
left = len(list(block.getInsts()))
print(f"scan_stitch: {instances - left} cells that tied scan_out low removed")

with open(chain_file, "w") as stream:
    for index, length, lines in listing:
        stream.write(f"chain {index} {length} flops, scan_in[{index}] to scan_out[{index}]\n")
        for line in lines:
            stream.write(f"  {line}\n")
for index, length, _ in listing:
    print(f"scan_stitch: chain {index} holds {length} flops")
print(f"scan_stitch: {len(first_stage)} flops sample another domain or a reset pin and end no chain")

tcl(f"write_db {output}")
