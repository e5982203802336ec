# ============================================================================
# functional_patch.py    Changed cone of a patched netlist, as odb edits
# ============================================================================

# A cone net that equals a start net on random values is taken to be that
# net, which no simulation proves: the equivalence checker proves the final
# netlist against the patched RTL.

import argparse
import glob
import gzip
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
import netlist  # noqa: E402

WORDS = 256
MASK = (1 << WORDS) - 1
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeregfile)")
REGISTER = re.compile(r"^(DFF|SDF)")


def fail(message):
    print(f"functional_patch.py: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

def cell_functions(lib_dir):
    functions = {}
    files = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_nldm_*.lib*")))
    if not files:
        fail(f"no slow-corner Liberty files in {lib_dir}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
                if match and cell:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(expression.strip(), text, "eval")


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

class Simulation:
    def __init__(self, graph, functions, values):
        self.graph = graph
        self.functions = functions
        self.values = values
        self.compiled = {}
        self.signature = {}

    def leaf(self, net):
        driver = self.graph.driver.get(net)
        if net in ("1'b0",):
            return 0
        if net in ("1'b1",):
            return MASK
        if driver is None:
            return self.values(("port", net))
        name, pin = driver
        cell = self.graph.cells[name][0]
        if cell.startswith("TIEHI"):
            return MASK
        if cell.startswith("TIELO"):
            return 0
        if REGISTER.match(cell):
            state = self.values(("register", name))
            return state if pin == "Q" else state ^ MASK
        if SEQUENTIAL.match(cell):
            return self.values(("output", name, pin))
        return None

    def net(self, start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.signature:
                stack.pop()
                continue
            value = self.leaf(net)
            if value is not None:
                self.signature[net] = value
                stack.pop()
                continue
            name, pin = self.graph.driver[net]
            cell, pins = self.graph.cells[name]
            if cell not in self.functions or pin not in self.functions[cell]:
                fail(f"no function for {cell} pin {pin}")
            inputs = {p: self.graph.find(bits[0]) for p, bits in pins.items()
                      if p not in netlist.OUTPUT_PINS and len(bits) == 1}
            missing = [n for n in inputs.values() if n not in self.signature]
            if missing:
                stack.extend(missing)
                continue
            key = (cell, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(self.functions[cell][pin])
            v = {p: self.signature[n] for p, n in inputs.items()}
            self.signature[net] = eval(self.compiled[key], {}, {"v": v}) & MASK
            stack.pop()
        return self.signature[start]


def shared_values(seed):
    cache = {}

    def values(key):
        if key not in cache:
            cache[key] = random.Random(f"{seed}:{key}").getrandbits(WORDS)
        return cache[key]
    return values


# ----------------------------------------------------------------------------
# Cone
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--pin", action="append", required=True, help="INSTANCE/PIN whose logic changes")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--prefix", default="c0_patch")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--seed", default="1")
    args = parser.parse_args()

    functions = cell_functions(args.lib_dir)
    blocks = {"fakeregfile_128x64": {"rdata_out"}}
    start_graph = netlist.Graph(netlist.read(args.start)[args.top], blocks)
    patched_graph = netlist.Graph(netlist.read(args.patched)[args.top], blocks)
    values = shared_values(args.seed)
    start = Simulation(start_graph, functions, values)
    patched = Simulation(patched_graph, functions, values)

    # Every start net that a cell drives, by signature
    known = {}
    for net, (name, pin) in sorted(start_graph.driver.items()):
        cell = start_graph.cells[name][0]
        if cell.startswith(("TIE", "ICG")) or "clk" in net.lower():
            continue
        value = start.net(net)
        known.setdefault(value, (name, pin))
    for bit in start_graph.module.port_bits("input"):
        net = start_graph.find(bit)
        known.setdefault(start.net(net), ("PORT", bit))

    # Cells of the cone that no start net stands for
    copied = {}
    reused = {}
    nets = {}
    order = []
    targets = []
    for text in args.pin:
        name, pin = text.rsplit("/", 1)
        if name not in patched_graph.cells or name not in start_graph.cells:
            fail(f"{name} is not in both netlists")
        net = patched_graph.net_of(name, pin)
        targets.append((name, pin, net))

    def visit(net):
        if net in nets:
            return
        value = patched.net(net)
        if value in known:
            nets[net] = ("start", known[value], False)
            reused[net] = known[value]
            return
        if value ^ MASK in known:
            nets[net] = ("start", known[value ^ MASK], True)
            reused[net] = known[value ^ MASK]
            return
        if value in (0, MASK):
            fail(f"cone net {net} is constant and no start net gives it")
        if net not in patched_graph.driver:
            fail(f"cone input {net} has no start net")
        name, pin = patched_graph.driver[net]
        cell, pins = patched_graph.cells[name]
        if SEQUENTIAL.match(cell):
            fail(f"register or macro output {name}/{pin} has no start net")
        for other, bits in sorted(pins.items()):
            if other not in netlist.OUTPUT_PINS:
                visit(patched_graph.find(bits[0]))
        nets[net] = ("copy", (name, pin), False)
        copied[name] = (cell, pins, pin)
        order.append(name)

    for _, _, net in targets:
        visit(net)

    # Edits
    lines = [f"# Generated by flow/common/functional_patch.py from {os.path.basename(args.patched)}; do not edit",
             "set block [ord::get_db_block]",
             "set db [ord::get_db]",
             "set patch_cells {}",
             "proc patch_start_net {inst pin} {",
             "    set block [ord::get_db_block]",
             "    if {$inst eq \"PORT\"} {",
             "        set bterm [$block findBTerm $pin]",
             "        if {$bterm eq \"NULL\"} { error \"functional patch: no port $pin\" }",
             "        return [$bterm getNet]",
             "    }",
             "    set found [$block findInst $inst]",
             "    if {$found eq \"NULL\"} { error \"functional patch: no instance $inst\" }",
             "    set iterm [$found findITerm $pin]",
             "    if {$iterm eq \"NULL\" || [$iterm getNet] eq \"NULL\"} { error \"functional patch: $inst/$pin has no net\" }",
             "    return [$iterm getNet]",
             "}",
             ""]
    counter = 0
    net_names = {}
    inverted = 0

    def net_for(net):
        nonlocal counter, inverted
        if net in net_names:
            return net_names[net]
        kind, (name, pin), complement = nets[net]
        if kind == "copy":
            counter += 1
            variable = f"net_{counter}"
            lines.append(f"set {variable} [odb::dbNet_create $block {args.prefix}_net_{counter}]")
        else:
            variable = f"start_{len(net_names)}"
            lines.append(f"set {variable} [patch_start_net {{{name}}} {{{pin}}}]")
            if complement:
                inverted += 1
                counter += 1
                lines.append(f"set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] "
                             f"{args.prefix}_inv_{counter}]")
                lines.append(f"[$inverter findITerm A] connect ${variable}")
                lines.append(f"set net_{counter} [odb::dbNet_create $block {args.prefix}_net_{counter}]")
                lines.append(f"[$inverter findITerm Y] connect $net_{counter}")
                lines.append("lappend patch_cells $inverter")
                variable = f"net_{counter}"
        net_names[net] = variable
        return variable

    for index, name in enumerate(order, 1):
        cell, pins, output = copied[name]
        variable = f"cell_{index}"
        lines.append(f"set {variable} [odb::dbInst_create $block [$db findMaster {cell}] {args.prefix}_{index}]")
        lines.append(f"lappend patch_cells ${variable}")
        for pin, bits in sorted(pins.items()):
            net = patched_graph.find(bits[0])
            lines.append(f"[${variable} findITerm {pin}] connect ${net_for(net)}")

    for name, pin, net in targets:
        lines.append(f"set iterm [[$block findInst {{{name}}}] findITerm {pin}]")
        lines.append("set old [$iterm getNet]")
        lines.append("if {$old ne \"NULL\" && [$old getWire] ne \"NULL\"} { odb::dbWire_destroy [$old getWire] }")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect ${net_for(net)}")

    with open(args.tcl, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"functional patch: {len(order)} cells copied, {inverted} inverters added, "
          f"{len(set(reused.values()))} start nets reused, for {len(targets)} pins")
    for net, (name, pin) in sorted(reused.items(), key=lambda item: item[1]):
        print(f"  start net at {name}/{pin}")


if __name__ == "__main__":
    main()
