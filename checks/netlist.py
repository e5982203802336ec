# ============================================================================
# netlist.py    Gate netlist reader and scan chain tracer
# ============================================================================

import re
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)

# Pins that drive, by cell name pattern; every other pin is read
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rdata_out"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        msb, lsb = self.width.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.direction[port] == direction for bit in self.bits(port)]


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read(path):
    """Modules of a structural netlist, each with bit-level connections"""
    text = open(path).read()
    tokens = [t for t in TOKEN.findall(text) if not t.startswith("//") and not t.startswith("/*")]
    modules = {}
    position = 0

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    while position < len(tokens):
        if tokens[position] != "module":
            raise NetlistError(f"{path}: expected module, found {tokens[position]!r}")
        words = statement()
        module = Module(clean(words[1]))
        module.ports = [clean(w) for w in words[2:] if w not in "(),"]
        modules[module.name] = module
        while True:
            if tokens[position] == "endmodule":
                position += 1
                break
            words = statement()
            kind = words[0]
            if kind in ("input", "output", "inout", "wire"):
                rest = words[1:]
                msb = lsb = None
                if rest and rest[0] == "[":
                    msb, lsb = int(rest[1]), int(rest[3])
                    rest = rest[5:]
                for name in (clean(w) for w in rest if w != ","):
                    if kind != "wire":
                        module.direction[name] = kind
                    if msb is not None:
                        module.width[name] = (msb, lsb)
            elif kind == "assign":
                equal = words.index("=")
                left = expression(module, words[1:equal])
                right = expression(module, words[equal + 1:])
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.aliases.extend(zip(left, right))
            else:
                module.instances.append(instance(module, words, path))
    return modules


def instance(module, words, path):
    cell, name = clean(words[0]), clean(words[1])
    if words[2] != "(":
        raise NetlistError(f"{path}: unparsed statement at {cell} {name}")
    pins = {}
    position = 3
    while position < len(words) and words[position] == ".":
        pin = clean(words[position + 1])
        depth = 0
        start = position + 3
        position = start
        while True:
            if words[position] == "(":
                depth += 1
            elif words[position] == ")":
                if depth == 0:
                    break
                depth -= 1
            position += 1
        pins[pin] = expression(module, words[start:position])
        position += 1
        if position < len(words) and words[position] == ",":
            position += 1
    return cell, name, pins


def expression(module, words):
    """Bits, most significant first, of a net expression"""
    if not words:
        return []
    if words[0] == "{":
        bits, part = [], []
        depth = 0
        for word in words[1:-1]:
            if word == "," and depth == 0:
                bits.extend(expression(module, part))
                part = []
                continue
            depth += word == "{"
            depth -= word == "}"
            part.append(word)
        bits.extend(expression(module, part))
        return bits
    if "'" in words[0]:
        size, value = words[0].split("'")
        base, digits = value[0].lower(), value[1:].replace("_", "")
        width = int(size)
        if base == "b":
            digits = digits.zfill(width)[-width:]
        else:
            digits = format(int(digits, 16 if base == "h" else 10), f"0{width}b")
        return [f"1'b{d}" for d in digits]
    name = clean(words[0])
    if len(words) == 1:
        return module.bits(name)
    if words[1] == "[" and words[3] == "]":
        return [f"{name}[{words[2]}]"]
    if words[1] == "[" and words[3] == ":":
        msb, lsb = int(words[2]), int(words[4])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    raise NetlistError(f"unparsed net expression {' '.join(words)}")


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Graph:
    """Drivers and loads of each net of one module"""

    def __init__(self, module, blocks=()):
        self.module = module
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            a, b = find(left), find(right)
            if a != b:
                parent[a] = b
        self.find = find
        self.loads = defaultdict(list)
        self.driver = {}
        self.cells = {}
        for cell, name, pins in module.instances:
            self.cells[name] = (cell, pins)
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    bit_pin = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    net = find(bit)
                    if pin in OUTPUT_PINS or (cell in blocks and pin in blocks[cell]):
                        self.driver[net] = (name, bit_pin)
                    else:
                        self.loads[net].append((name, bit_pin))
        for bit in module.port_bits("output"):
            self.loads[find(bit)].append(("PORT", bit))

    def net_of(self, name, pin):
        cell, pins = self.cells[name]
        match = re.match(r"(\w+)\[(\d+)\]$", pin)
        if pin in pins:
            return self.find(pins[pin][0])
        bits = pins[match.group(1)]
        return self.find(bits[len(bits) - 1 - int(match.group(2))])


BUFFER = re.compile(r"^(CK)?(BUF|HB)")
INVERTER = re.compile(r"^(CK)?INV")


def trace_chain(graph, start_net, partitions=None):
    """Flops and inversions from a net to a scan output port.

    partitions maps an instance's master to a dict of its own chains,
    scan_in[j] -> (flops, inversions, 'scan_out[j]')
    """
    flops = inversions = 0
    net = graph.find(start_net)
    seen = set()
    while True:
        ends = scan_ends(graph, net, partitions, 0, set())
        if len(ends) != 1:
            return flops, inversions, f"{len(ends)} scan loads after {flops} flops"
        (name, pin), inverted = ends[0]
        inversions += inverted
        if name == "PORT":
            return flops, inversions, pin
        if name in seen:
            return flops, inversions, "a loop"
        seen.add(name)
        cell = graph.cells[name][0]
        if cell.startswith("SDF"):
            flops += 1
            inversions += 1
            net = graph.net_of(name, "QN")
        else:
            inner = partitions[cell][pin]
            flops += inner[0]
            inversions += inner[1]
            net = graph.net_of(name, inner[2])


def scan_ends(graph, net, partitions, inverted, seen):
    """Scan inputs and scan output ports that a net reaches through buffers and inverters"""
    if net in seen:
        return []
    seen.add(net)
    found = []
    for name, pin in graph.loads[net]:
        if name == "PORT":
            if pin.startswith("scan_out"):
                found.append(((name, pin), inverted))
            continue
        cell = graph.cells[name][0]
        if cell.startswith("SDF") and pin == "SI":
            found.append(((name, pin), inverted))
        elif partitions and cell in partitions and pin in partitions[cell]:
            found.append(((name, pin), inverted))
        elif pin == "A" and (INVERTER.match(cell) or BUFFER.match(cell)):
            step = 1 if INVERTER.match(cell) else 0
            found.extend(scan_ends(graph, graph.net_of(name, "Y"), partitions, inverted + step, seen))
    return found


def chains(module, partitions=None, blocks=()):
    graph = Graph(module, blocks)
    found = {}
    for bit in module.port_bits("input"):
        match = re.match(r"scan_in\[(\d+)\]$", bit)
        if match:
            found[int(match.group(1))] = trace_chain(graph, bit, partitions)
    return found
