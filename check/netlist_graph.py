import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[[^\]]*\]\s*)?([A-Za-z_][A-Za-z0-9_$]*)")


class NetlistError(Exception):
    pass


# port directions of every model module, ANSI or not
def model_ports(paths):
    ports = {}
    for path in paths:
        with open(path) as stream:
            text = COMMENT.sub("", stream.read())
        for match in re.finditer(r"\bmodule\s+([A-Za-z_][A-Za-z0-9_$]*)(.*?)\bendmodule\b", text, re.S):
            ports[match.group(1)] = {name: direction for direction, name in DECLARATION.findall(match.group(2))}
    return ports


class Netlist:
    def __init__(self, path, ports):
        self.ports = ports
        self.top_ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.alias = {}
        with open(path) as stream:
            self.tokens = TOKEN.findall(COMMENT.sub("", stream.read()))
        self.position = 0
        self.parse()
        self.tokens = None

    # tokens
    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of the netlist")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 8):self.position + 4])
            raise NetlistError(f"expected '{expected}', found '{token}' near: {context}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    # a net is a plain name, a bus bit name[index], an escaped name, a
    # constant, or a concatenation of those
    def expression(self):
        token = self.take()
        if token == "{":
            members = self.expression()
            while self.peek() == ",":
                self.take(",")
                members += self.expression()
            self.take("}")
            return members
        if token[0].isdigit():
            return [f"const:{token}"]
        if token.startswith("\\"):
            return [token]
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            self.take("]")
            return [f"{token}[{index}]"]
        return [token]

    def parse(self):
        self.take("module")
        self.top = self.take()
        self.skip_statement()
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout"):
                width = None
                if self.peek() == "[":
                    self.take("[")
                    high = int(self.take())
                    self.take(":")
                    low = int(self.take())
                    self.take("]")
                    width = (low, high) if low <= high else (high, low)
                names = [self.take()]
                while self.peek() == ",":
                    self.take(",")
                    names.append(self.take())
                self.take(";")
                for name in names:
                    bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(width[0], width[1] + 1)]
                    for bit in bits:
                        self.top_ports[bit] = token
                continue
            if token == "wire":
                self.skip_statement()
                continue
            if token == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"assign of {len(source)} bits to {len(target)}")
                for left, right in zip(target, source):
                    self.union(left, right)
                continue
            self.instance(token)

    def instance(self, cell):
        name = self.take()
        if name.startswith("\\"):
            name = name[1:]
        if cell not in self.ports:
            raise NetlistError(f"no model gives the ports of {cell} ({name})")
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            members = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
            if pin not in self.ports[cell]:
                raise NetlistError(f"{cell} has no pin {pin} ({name})")
            pins[pin] = members
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins)

    # assign joins two names into one net
    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(net, net) != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def build(self):
        for port, direction in self.top_ports.items():
            net = self.find(port)
            if direction == "input":
                self.drivers.setdefault(net, []).append(("port", port))
            else:
                self.loads.setdefault(net, []).append(("port", port))
        for name, (cell, pins) in self.instances.items():
            for pin, members in pins.items():
                direction = self.ports[cell][pin]
                for member in members:
                    if member.startswith("const:"):
                        continue
                    net = self.find(member)
                    table = self.drivers if direction == "output" else self.loads
                    table.setdefault(net, []).append((name, pin))

    def net(self, name, pin):
        members = self.instances[name][1].get(pin, [])
        if len(members) != 1:
            return None
        return None if members[0].startswith("const:") else self.find(members[0])


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_latch(cell):
    return cell.startswith(("DLL", "DHL"))


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    return cell.startswith("INV")


# The scan successors of a net are the SI pins, latch D pins and scan_out
# ports that it reaches through buffers and inverters alone.
def scan_successors(netlist, start):
    found = []
    stack = [(start, 0)]
    seen = {start}
    while stack:
        net, inversions = stack.pop()
        for name, pin in netlist.loads.get(net, []):
            if name == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inversions))
                continue
            cell = netlist.instances[name][0]
            if (is_scan_flop(cell) and pin == "SI") or (is_latch(cell) and pin == "D"):
                found.append((name, pin, inversions))
            elif (is_buffer(cell) or is_inverter(cell)) and pin == "A":
                output = netlist.net(name, "Y")
                if output is not None and output not in seen:
                    seen.add(output)
                    stack.append((output, inversions + (1 if is_inverter(cell) else 0)))
    return found


# clock port behind buffers, inverters and clock gates
def clock_root(netlist, net):
    for _ in range(64):
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        name, pin = drivers[0]
        if name == "port":
            return pin
        cell = netlist.instances[name][0]
        if is_buffer(cell) or is_inverter(cell):
            net = netlist.net(name, "A")
        elif cell.startswith("ICG"):
            net = netlist.net(name, "CLK")
        else:
            return None
    return None


class Chain:
    def __init__(self, index):
        self.index = index
        self.members = []
        self.inversions = 0
        self.problems = []
        self.complete = False

    @property
    def flops(self):
        return [name for name, cell in self.members if is_scan_flop(cell)]

    @property
    def latches(self):
        return [name for name, cell in self.members if is_latch(cell)]


def single_driver(netlist, net, label, chain):
    drivers = netlist.drivers.get(net, [])
    if len(drivers) != 1:
        names = ", ".join(f"{name}/{pin} of {netlist.instances[name][0]}" if name != "port" else pin for name, pin in drivers)
        chain.problems.append(f"{label} has {len(drivers)} drivers ({names})")


def trace(netlist, index):
    chain = Chain(index)
    net = netlist.find(f"scan_in[{index}]")
    visited = set()
    while True:
        where = chain.members[-1][0] if chain.members else f"scan_in[{index}]"
        port = f"scan_out[{index}]"
        single_driver(netlist, net, port if net == netlist.find(port) else f"the net after {where}", chain)
        successors = scan_successors(netlist, net)
        if len(successors) != 1:
            chain.problems.append(f"breaks after {where}, position {len(chain.members)}, with {len(successors)} scan loads")
            return chain
        name, pin, inversions = successors[0]
        chain.inversions += inversions
        if name == "port":
            if pin != f"scan_out[{index}]":
                chain.problems.append(f"ends on {pin}")
                return chain
            if netlist.find(pin) != net:
                single_driver(netlist, netlist.find(pin), pin, chain)
            chain.complete = True
            return chain
        if name in visited:
            chain.problems.append(f"loops back to {name}")
            return chain
        visited.add(name)
        cell = netlist.instances[name][0]
        chain.members.append((name, cell))
        if is_scan_flop(cell):
            chain.inversions += 1
            net = netlist.net(name, "QN")
        else:
            net = netlist.net(name, "Q")
        if net is None:
            chain.problems.append(f"{name} drives no net")
            return chain
