"""Gate netlists as written by the layout tools, and the scan chains through them."""

import re

TOKEN = re.compile(
    r"\\\S+(?:\s*\[\d+\])?"
    r"|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?"
    r"|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+"
    r"|\[\s*\d+\s*:\s*\d+\s*\]"
    r"|[{}(),.=]"
)
RANGE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")
CONSTANT = re.compile(r"\d*'[bBhHdDoO]")

SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
LATCH = re.compile(r"^D[HL]Lx\d")
BUFFER = re.compile(r"^(BUF|HB\dx|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


def net_name(token):
    name = token[1:] if token.startswith("\\") else token
    return re.sub(r"\s+", "", name)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port name -> (direction, bit names, msb first)
        self.widths = {}       # bus name -> bit names, msb first
        self.cells = {}        # instance -> (cell, {pin bit: net})
        self.loads = {}        # net -> [(instance, pin bit)]
        self.parent = {}       # aliases from assign statements
        self.scan_outputs = {}  # net -> scan_out bit

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def bits(self, tokens):
        """Bit nets of one connection expression, msb first."""
        out = []
        for token in tokens:
            if token in "{},":
                continue
            if CONSTANT.match(token):
                out.append("const:" + token)
                continue
            name = net_name(token)
            out.extend(self.widths.get(name, [name]))
        return out


def declare(module, direction, tokens):
    bits = None
    names = []
    for token in tokens:
        match = RANGE.fullmatch(token)
        if match:
            msb, lsb = int(match.group(1)), int(match.group(2))
            step = -1 if msb >= lsb else 1
            bits = list(range(msb, lsb + step, step))
        elif token != ",":
            names.append(net_name(token))
    for name in names:
        if bits is None:
            module.widths.pop(name, None)
            bit_names = [name]
        else:
            bit_names = [f"{name}[{bit}]" for bit in bits]
            module.widths[name] = bit_names
        if direction != "wire":
            module.ports[name] = (direction, bit_names)


def parse(path):
    """Every module of a netlist file, by name."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    module = None
    pending = []
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        while tokens and tokens[0] == "endmodule":
            module = None
            tokens = tokens[1:]
        if not tokens:
            continue
        head = tokens[0]
        if head == "module":
            module = Module(net_name(tokens[1]))
            modules[module.name] = module
            continue
        if module is None:
            continue
        if head in ("input", "output", "inout", "wire"):
            declare(module, head, tokens[1:])
        elif head == "assign":
            split = tokens.index("=")
            pending.append((module, module.bits(tokens[1:split]), module.bits(tokens[split + 1:])))
        elif len(tokens) > 2 and tokens[2] == "(":
            pending.append((module, head, net_name(tokens[1]), tokens[3:]))

    # Connections once every declaration is known
    for entry in pending:
        module = entry[0]
        if len(entry) == 3:
            _, left, right = entry
            for target, source in zip(left, right):
                module.parent[module.find(target)] = module.find(source)
            continue
        _, cell, instance, tokens = entry
        pins = {}
        index = 0
        while index < len(tokens):
            if tokens[index] != ".":
                index += 1
                continue
            pin = net_name(tokens[index + 1])
            depth = 0
            start = index + 2
            end = start
            while end < len(tokens):
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            nets = module.bits(tokens[start + 1:end])
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for position, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - position}]"] = net
            index = end + 1
        module.cells[instance] = (cell, pins)

    for module in modules.values():
        _, bits = module.ports.get("scan_out", ("output", []))
        module.scan_outputs = {module.find(bit): bit for bit in bits}
        for instance, (cell, pins) in module.cells.items():
            for pin, net in pins.items():
                module.loads.setdefault(module.find(net), []).append((instance, pin))
    return modules


class Chain:
    def __init__(self, name):
        self.name = name
        self.flops = 0
        self.latches = 0
        self.inverters = 0
        self.buffers = 0
        self.first = None
        self.last = None
        self.slices = []
        self.members = []
        self.error = None

    @property
    def inverted(self):
        return (self.flops + self.inverters) % 2 == 1

    def add(self, other, instance, bit):
        self.flops += other.flops
        self.latches += other.latches
        self.inverters += other.inverters
        self.buffers += other.buffers
        self.first = self.first or f"{instance}.{other.first}"
        self.last = f"{instance}.{other.last}"
        self.slices.append((instance, bit))


def next_links(module, net, children):
    """Scan loads reached from a net through buffers and inverters.

    Returns (kind, instance, pin, inversions, buffers) for every scan input,
    lockup latch, child scan port or scan output port found."""
    found = []
    seen = set()
    queue = [(module.find(net), 0, 0)]
    while queue:
        net, inversions, buffers = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in module.scan_outputs:
            found.append(("port", None, module.scan_outputs[net], inversions, buffers))
        for instance, pin in module.loads.get(net, []):
            cell = module.cells[instance][0]
            pins = module.cells[instance][1]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, pin, inversions, buffers))
            elif LATCH.match(cell) and pin == "D":
                found.append(("latch", instance, pin, inversions, buffers))
            elif cell in children and pin.startswith("scan_in["):
                found.append(("child", instance, pin, inversions, buffers))
            elif BUFFER.match(cell) and pin == "A" and "Y" in pins:
                queue.append((module.find(pins["Y"]), inversions, buffers + 1))
            elif INVERTER.match(cell) and pin == "A" and "Y" in pins:
                queue.append((module.find(pins["Y"]), inversions + 1, buffers))
    return found


def trace(module, index, children, child_chains):
    """Chain `index` of a module, from scan_in[index] to scan_out[index]."""
    chain = Chain(f"scan chain {index}")
    net = f"scan_in[{index}]"
    visited = set()
    while True:
        links = next_links(module, net, children)
        if len(links) != 1:
            targets = ", ".join(f"{kind} {instance or pin}" for kind, instance, pin, *_ in links[:4])
            chain.error = f"after {chain.flops} flops, net {net} reaches {len(links)} scan loads ({targets or 'none'})"
            return chain
        kind, instance, pin, inversions, buffers = links[0]
        chain.inverters += inversions
        chain.buffers += buffers
        if kind == "port":
            if pin != f"scan_out[{index}]":
                chain.error = f"after {chain.flops} flops, ends on {pin}"
            return chain
        if instance in visited:
            chain.error = f"loops back to {instance}"
            return chain
        visited.add(instance)
        pins = module.cells[instance][1]
        if kind == "flop":
            chain.flops += 1
            chain.first = chain.first or instance
            chain.last = instance
            chain.members.append(instance)
            net = pins.get("QN")
        elif kind == "latch":
            chain.latches += 1
            net = pins.get("Q")
        else:
            bit = int(pin[len("scan_in["):-1])
            inner = child_chains[module.cells[instance][0]][bit]
            if inner.error:
                chain.error = f"in {instance}: {inner.error}"
                return chain
            chain.add(inner, instance, bit)
            net = pins.get(f"scan_out[{bit}]")
        if net is None:
            chain.error = f"{instance} has no output net"
            return chain


def chains(module, count, children=None, child_chains=None):
    return [trace(module, index, children or {}, child_chains or {}) for index in range(count)]
