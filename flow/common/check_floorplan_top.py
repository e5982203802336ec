#!/usr/bin/env python3
# ============================================================================
# check_floorplan_top.py    Floorplan rules of the top level
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

SPINE_MIN      = 95.0
EDGE_STRIP_MAX = 2.16
SPINE_MAX      = 95.5
CHANNEL_MAX    = 10.0
KEEPOUT_SIZE   = 25.0
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SIGNAL_TOP     = "M7"
LAYER_ORDER    = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
VERTICAL       = {"M1", "M3", "M5", "M7", "M9"}
HORIZONTAL     = {"M2", "M4", "M6", "M8"}
TRACKS         = {"M3": (0.009, 0.036), "M5": (0.012, 0.048), "M7": (0.016, 0.064),
                  "M4": (0.012, 0.048), "M6": (0.016, 0.064)}
TOLERANCE      = 0.0015


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_lef_macro(path, name):
    text = open(path).read()
    body = re.search(rf"MACRO\s+{name}\b(.*?)\nEND\s+{name}", text, re.S).group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    pins = {}
    for pin, pin_body in re.findall(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1", body, re.S):
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)
        if rect:
            x1, y1, x2, y2 = map(float, rect.groups())
            pins[pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
    return width, height, pins


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": defaultdict(list),
              "special": [], "wired_layers": Counter(), "wires": []}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(v) for v in re.findall(r"-?\d+", line)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement.append(line.strip())
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        parse_statement(design, section, text)
    return design


def parse_statement(design, section, text):
    dbu = design["dbu"]
    if section == "COMPONENTS":
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, status, float(x) / dbu, float(y) / dbu, orient)
    elif section == "PINS":
        name = text.split()[1].replace("\\", "")
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        placed = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        use = re.search(r"\+\s+USE\s+(\S+)", text)
        if layer and placed:
            lx1, ly1, lx2, ly2 = (float(v) / dbu for v in layer.groups()[1:])
            x, y = (float(v) / dbu for v in placed.groups()[:2])
            orient = placed.group(3)
            if orient in ("E", "W", "FE", "FW"):
                lx1, ly1, lx2, ly2 = ly1, lx1, ly2, lx2
            rect = (x + min(lx1, lx2), y + min(ly1, ly2), x + max(lx1, lx2), y + max(ly1, ly2))
            design["pins"][name] = (layer.group(1), rect, use.group(1) if use else "SIGNAL")
        else:
            design["pins"][name] = (None, None, use.group(1) if use else "SIGNAL")
    elif section == "BLOCKAGES":
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if rect:
            box = tuple(float(v) / dbu for v in rect.groups())
            layer = re.search(r"-\s+LAYER\s+(\S+)", text)
            design["blockages"].append(("PLACEMENT" if layer is None else layer.group(1), box,
                                        "+ SOFT" in text or "+ PARTIAL" in text))
    elif section == "NETS":
        name = text.split()[1].replace("\\", "")
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]):
            design["nets"][name].append((inst.replace("\\", ""), pin.replace("\\", "")))
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", text):
            design["wired_layers"][layer] += 1
        design["wires"].extend((name, layer, box) for layer, box in route_boxes(text, dbu))
    elif section == "SPECIALNETS":
        for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*)+)", text):
            coords = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)", points)
            (x1, y1), (x2, y2) = coords[0], coords[-1]
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = float(width) / 2
            x1, y1, x2, y2 = (float(v) for v in (x1, y1, x2, y2))
            if x1 == x2:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            design["special"].append((layer, tuple(v / dbu for v in box)))


def route_boxes(text, dbu):
    """Layer and box of each wire segment, patch and via of a net's routing"""
    boxes = []
    for part in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
        tokens = re.findall(r"\(|\)|[^\s()]+", part)
        if not tokens:
            continue
        layer = tokens[0]
        point = None
        previous_token = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token in ("+", ";"):
                break
            if token == "(":
                values = []
                index += 1
                while tokens[index] != ")":
                    values.append(tokens[index])
                    index += 1
                if len(values) == 4 and point is not None:
                    dx1, dy1, dx2, dy2 = (float(v) / dbu for v in values)
                    boxes.append((layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))
                elif len(values) >= 2:
                    x = point[0] if values[0] == "*" else float(values[0]) / dbu
                    y = point[1] if values[1] == "*" else float(values[1]) / dbu
                    if point is not None and previous_token != "RECT":
                        boxes.append((layer, (min(point[0], x), min(point[1], y), max(point[0], x), max(point[1], y))))
                    point = (x, y)
            elif token in ("RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE"):
                if token in ("MASK", "TAPERRULE", "STYLE"):
                    index += 1
            elif point is not None and not re.match(r"^-?\d", token):
                boxes.append((token, (point[0], point[1], point[0], point[1])))
            previous_token = token
            index += 1
    return boxes


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("PASS  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def covers(outer, inner):
    return (outer[0] <= inner[0] + TOLERANCE and outer[1] <= inner[1] + TOLERANCE and
            outer[2] >= inner[2] - TOLERANCE and outer[3] >= inner[3] - TOLERANCE)


def on_track(value, layer):
    offset, pitch = TRACKS[layer]
    steps = (value - offset) / pitch
    return abs(steps - round(steps)) * pitch < TOLERANCE


def edge_of(rect, die):
    distances = {"west": rect[0] - die[0], "east": die[2] - rect[2],
                 "south": rect[1] - die[1], "north": die[3] - rect[3]}
    side = min(distances, key=distances.get)
    return side if distances[side] < TOLERANCE else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("partition_lef")
    parser.add_argument("config")
    args = parser.parse_args()

    design = read_def(args.def_file)
    part_width, part_height, part_pins = read_lef_macro(args.partition_lef, "iwq_part")
    report = Report()
    die = design["die"]
    die = tuple(v / design["dbu"] for v in die)
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    # Die, rows of partitions, channels and spine
    partitions = {name: value for name, value in design["components"].items() if value[0] == "iwq_part"}
    report.check(sorted(partitions) == [f"u_part_{p}" for p in range(8)],
                 f"eight partitions u_part_0 to u_part_7 ({len(partitions)} found)")
    if len(partitions) != 8:
        return report.failures

    for p in range(8):
        master, status, x, y, orient = partitions[f"u_part_{p}"]
        north = p < 4
        want_orient = "N" if north else "FS"
        # Rows stand in from the outer edge by at most a narrow strip for the
        # top's port buffers
        strip = die[3] - (y + part_height) if north else y - die[1]
        report.check(orient == want_orient and -TOLERANCE < strip <= EDGE_STRIP_MAX + TOLERANCE and status in ("FIXED", "FIRM"),
                     f"u_part_{p} in the {'north' if north else 'south'} row, {orient} {strip:.3f} um in from the edge (wants {want_orient}, at most {EDGE_STRIP_MAX}), {status}")
        report.check(abs(x / 0.432 - round(x / 0.432)) * 0.432 < TOLERANCE,
                     f"u_part_{p} at x {x:.3f} on the 0.432 um column grid")

    for row in (range(0, 4), range(4, 8)):
        xs = [partitions[f"u_part_{p}"][2] for p in row]
        report.check(xs == sorted(xs) and abs(xs[0] - die[0]) < TOLERANCE and die[2] - (xs[-1] + part_width) < 0.1,
                     f"row {list(row)} west to east, flush with the side edges")
        for west, east in zip(xs, xs[1:]):
            channel = east - west - part_width
            report.check(0 <= channel <= CHANNEL_MAX, f"channel {channel:.3f} um at x {west + part_width:.3f}")

    north_y = min(partitions[f"u_part_{p}"][3] for p in range(4))
    south_top = max(partitions[f"u_part_{p}"][3] for p in range(4, 8)) + part_height
    spine = north_y - south_top
    report.check(SPINE_MIN <= spine <= SPINE_MAX, f"spine {spine:.3f} um high")
    report.check(die_width <= 4 * part_width + 3 * CHANNEL_MAX + 0.1,
                 f"die {die_width:.3f} x {die_height:.3f} um")
    spine_box = (die[0], south_top, die[2], north_y)

    # Keep-out
    center_x = die[0] + die_width / 3
    center_y = (spine_box[1] + spine_box[3]) / 2
    keepout = (center_x - KEEPOUT_SIZE / 2, center_y - KEEPOUT_SIZE / 2,
               center_x + KEEPOUT_SIZE / 2, center_y + KEEPOUT_SIZE / 2)
    blocked = {layer for layer, box, soft in design["blockages"] if covers(box, keepout) and not soft}
    report.check("PLACEMENT" in blocked, f"hard placement blockage over the keep-out {keepout[0]:.3f} {keepout[1]:.3f} {keepout[2]:.3f} {keepout[3]:.3f}")
    missing = [layer for layer in KEEPOUT_LAYERS if layer not in blocked]
    report.check(not missing, f"routing blockages on {KEEPOUT_LAYERS[0]} to {KEEPOUT_LAYERS[-1]} over the keep-out (missing {missing})")
    crossing = Counter(layer for layer, box in design["special"] if layer in KEEPOUT_LAYERS and overlaps(box, keepout))
    report.check(not crossing, f"no supply wire below M8 in the keep-out ({dict(crossing)})")
    signal_crossing = Counter()
    for net, layer, box in design["wires"]:
        if layer in KEEPOUT_LAYERS or not layer.startswith("M"):
            touches = (box[0] < keepout[2] and keepout[0] < box[2] and box[1] < keepout[3] and keepout[1] < box[3])
            if touches:
                signal_crossing[layer] += 1
    if design["wires"]:
        report.check(not signal_crossing,
                     f"no signal wire or via in the keep-out ({len(design['wires'])} pieces read, {dict(signal_crossing)} inside)")
    inside = []
    for name, (master, status, x, y, orient) in design["components"].items():
        if master != "iwq_part" and keepout[0] <= x < keepout[2] and keepout[1] <= y < keepout[3]:
            inside.append(name)
    report.check(not inside, f"no cell in the keep-out ({len(inside)}{', such as ' + inside[0] if inside else ''})")

    # Pins by edge and layer
    per_edge = defaultdict(Counter)
    misplaced = []
    for name, (layer, rect, use) in design["pins"].items():
        if rect is None:
            misplaced.append(f"{name} unplaced")
            continue
        side = edge_of(rect, die)
        if use in ("POWER", "GROUND"):
            per_edge["supply"][layer] += 1
            continue
        per_edge[side][layer] += 1
        if side in ("north", "south") and layer not in VERTICAL:
            misplaced.append(f"{name} on {layer} at the {side} edge")
        if side in ("west", "east"):
            if layer not in HORIZONTAL:
                misplaced.append(f"{name} on {layer} at the {side} edge")
            if not (spine_box[1] <= rect[1] and rect[3] <= spine_box[3]):
                misplaced.append(f"{name} outside the spine")
        if side is None:
            misplaced.append(f"{name} off the die edge")
        if LAYER_ORDER.index(layer) > LAYER_ORDER.index(SIGNAL_TOP):
            misplaced.append(f"{name} above {SIGNAL_TOP}")
        if layer in TRACKS:
            along = (rect[0] + rect[2]) / 2 if layer in VERTICAL else (rect[1] + rect[3]) / 2
            if not on_track(along, layer):
                misplaced.append(f"{name} off the {layer} tracks")

        expected = expected_edge(name)
        if expected and side != expected:
            misplaced.append(f"{name} on the {side} edge, wants {expected}")

    for side in ("north", "south", "west", "east", "supply"):
        layers = ", ".join(f"{layer} {count}" for layer, count in sorted(per_edge[side].items()))
        print(f"      {side:5s} edge {sum(per_edge[side].values()):5d} pins: {layers}")
    report.check(not misplaced, f"pins on their edges, layers and tracks ({len(misplaced)} wrong{': ' + '; '.join(misplaced[:5]) if misplaced else ''})")

    # Root-port and partition scan pins straight over the partition's pins
    crooked = []
    paired = 0
    for port, (layer, rect, use) in design["pins"].items():
        target = partition_pin(port)
        if target is None:
            continue
        inst, pin = target
        master, status, x, y, orient = partitions[inst]
        local_x, local_y = part_pins[pin]
        pin_x = x + (part_width - local_x if orient in ("FN", "S") else local_x)
        paired += 1
        if rect is None or abs((rect[0] + rect[2]) / 2 - pin_x) > TOLERANCE:
            crooked.append(port)
    report.check(paired > 0 and not crooked,
                 f"{paired} ports straight over the partitions' pins ({len(crooked)} off{', such as ' + crooked[0] if crooked else ''})")

    pins_of = defaultdict(dict)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pins_of[inst][pin] = net

    # A buffer in the edge strip between each of those ports and its pin
    if any(master.startswith("BUF") for master, *rest in design["components"].values()):
        unbuffered = []
        astray = []
        buffered = 0
        direct = 0
        for port, (layer, rect, use) in design["pins"].items():
            target = partition_pin(port)
            if target is None or rect is None:
                continue
            buffer, reached = port_buffer(design, pins_of, port, target)
            if buffer is None:
                unbuffered.append(port)
                continue
            buffered += 1
            if not reached:
                continue
            direct += 1
            master, status, x, y, orient = design["components"][buffer]
            inst = partitions[target[0]]
            north = inst[3] > die_height / 2
            in_strip = y >= inst[3] + part_height if north else y < inst[3]
            if not in_strip or abs(x - (rect[0] + rect[2]) / 2) > 2.0:
                astray.append(buffer)
        report.check(buffered > 0 and not unbuffered,
                     f"{buffered} ports over the partitions meet a buffer first ({len(unbuffered)} without{', such as ' + unbuffered[0] if unbuffered else ''})")
        report.check(direct > 0 and not astray,
                     f"{direct} of them reach their pin through buffers alone, each in the edge strip within 2 um of its port ({len(astray)} not{', such as ' + astray[0] if astray else ''})")

    # Top's own scan chains, through any repair buffers and lockup latches.
    # A hop between clocks must pass a lockup latch that opens on the
    # launching clock's low phase, the only hop that the SDC times for hold.
    for chain in range(32, 36):
        stages, ending = trace_chain(design, pins_of, chain)
        flops = [name for name, latches in stages if name != "PIN"]
        report.check(ending == f"scan_out[{chain}]" and flops,
                     f"chain {chain}: scan_in[{chain}] through {len(flops)} flops to {ending}")
        clocks = Counter(clock_root(design, pins_of, name)[0] for name in flops)
        crossings, wrong = chain_crossings(design, pins_of, stages)
        report.check(not wrong,
                     f"chain {chain}: every hop between clocks through a lockup latch ({crossings} hops, "
                     f"{len(wrong)} not; flops by clock {dict(clocks)}{'; ' + '; '.join(wrong[:3]) if wrong else ''})")

    # Routing layers
    config = open(args.config).read()
    top = re.search(r"MAX_ROUTING_LAYER\s*\??=\s*(\S+)", config)
    report.check(top is not None and top.group(1) == SIGNAL_TOP, f"flow routes signals up to {top.group(1) if top else 'an unset layer'}")
    high = {layer: count for layer, count in design["wired_layers"].items()
            if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(SIGNAL_TOP)}
    report.check(not high, f"no signal wire above {SIGNAL_TOP} ({high})")
    supply_top = {layer for layer, box in design["special"]}
    report.check({"M8", "M9"} <= supply_top, f"supply mesh on M8 and M9 ({sorted(supply_top)})")

    print(f"{report.failures} failed")
    return report.failures


def scan_loads(design, pins_of, net, seen, latches=()):
    """Scan inputs and scan_out ports that a net reaches through buffers,
    inverters and latches, each with the latches on the way"""
    found = []
    if net is None or net in seen:
        return found
    seen.add(net)
    for inst, pin in design["nets"][net]:
        if inst == "PIN":
            if pin.startswith("scan_out"):
                found.append((inst, pin, latches))
            continue
        master = design["components"].get(inst, ("",))[0]
        if pin == "SI" and master.startswith("SDF"):
            found.append((inst, pin, latches))
        elif re.match(r"(CK)?(BUF|INV|HB)", master) and pin == "A":
            found.extend(scan_loads(design, pins_of, pins_of[inst].get("Y"), seen, latches))
        elif re.match(r"D[HL]L", master) and pin == "D":
            found.extend(scan_loads(design, pins_of, pins_of[inst].get("Q"), seen, latches + (inst,)))
    return found


def port_buffer(design, pins_of, port, target):
    """The buffer next to a port, and whether the partition pin lies behind it"""
    net = pins_of["PIN"].get(port)
    cells = [(inst, pin) for inst, pin in design["nets"].get(net, []) if inst != "PIN"]
    if len(cells) != 1 or not re.match(r"(BUF|HB)", design["components"].get(cells[0][0], ("",))[0]):
        return None, False
    buffer = cells[0][0]
    seen = set()
    inst = buffer
    while inst not in seen:
        seen.add(inst)
        other = pins_of[inst].get("Y" if cells[0][1] == "A" else "A")
        connections = [c for c in design["nets"].get(other, []) if c[0] != inst]
        if tuple(target) in connections:
            return buffer, True
        chained = [c for c in connections if re.match(r"(BUF|HB)", design["components"].get(c[0], ("",))[0])]
        if len(connections) != 1 or not chained:
            return buffer, False
        inst = chained[0][0]
    return buffer, False


def trace_chain(design, pins_of, chain):
    """The chain's stages, each a flop or a scan port ("PIN") with the
    latches before it, and where the chain ends"""
    net = pins_of["PIN"].get(f"scan_in[{chain}]")
    stages = [("PIN", ())]
    visited = set()
    while True:
        loads = scan_loads(design, pins_of, net, set())
        if len(loads) != 1:
            return stages, f"{len(loads)} scan loads"
        inst, pin, latches = loads[0]
        if inst == "PIN":
            stages.append(("PIN", latches))
            return stages, pin
        if inst in visited:
            return stages, "a loop"
        visited.add(inst)
        stages.append((inst, latches))
        net = pins_of[inst].get("QN")


def clock_root(design, pins_of, inst):
    """The port and inversions behind a clock pin, through buffers, inverters
    and clock gates; the scan ports ("PIN") count as core_clk, which times them"""
    if inst == "PIN":
        return "core_clk", 0
    net = pins_of[inst].get("CLK")
    inversions = 0
    for _ in range(64):
        if net is None:
            return None, inversions
        connections = design["nets"][net]
        ports = [pin for name, pin in connections if name == "PIN"]
        if ports:
            return ports[0], inversions
        drivers = [(name, pin) for name, pin in connections if pin in ("Y", "GCLK")]
        if len(drivers) != 1:
            return None, inversions
        name, pin = drivers[0]
        master = design["components"].get(name, ("",))[0]
        if master.startswith("ICG"):
            net = pins_of[name].get("CLK")
        elif re.match(r"(CK)?(BUF|INV|HB)", master):
            inversions += bool(re.match(r"(CK)?INV", master))
            net = pins_of[name].get("A")
        else:
            return None, inversions
    return None, inversions


def chain_crossings(design, pins_of, stages):
    """Hops between clocks, and those without a lockup latch (a DLL on the
    launching flop's clock, in the same phase)"""
    crossings, wrong = 0, []
    for (source, _), (target, latches) in zip(stages, stages[1:]):
        launch = clock_root(design, pins_of, source)
        capture = clock_root(design, pins_of, target)
        if launch[0] is None or capture[0] is None:
            wrong.append(f"no clock traced for {source if launch[0] is None else target}")
            continue
        if launch == capture:
            continue
        crossings += 1
        lockups = [name for name in latches if design["components"][name][0].startswith("DLL")
                   and clock_root(design, pins_of, name) == launch]
        if len(latches) != 1 or not lockups:
            wrong.append(f"{source} ({launch[0]}) to {target} ({capture[0]}) "
                         f"{'through ' + ', '.join(latches) if latches else 'without a lockup latch'}")
    return crossings, wrong


def partition_pin(port):
    match = re.match(r"rp(\d)_(.*)$", port)
    if match:
        return f"u_part_{match.group(1)}", f"rp_{match.group(2)}"
    match = re.match(r"scan_(in|out)\[(\d+)\]$", port)
    if match and int(match.group(2)) < 32:
        chain = int(match.group(2))
        return f"u_part_{chain // 4}", f"scan_{match.group(1)}[{chain % 4}]"
    return None


def expected_edge(name):
    match = re.match(r"rp(\d)_", name)
    if match:
        return "north" if int(match.group(1)) < 4 else "south"
    match = re.match(r"fab(\d)_", name)
    if match:
        return "west" if int(match.group(1)) < 2 else "east"
    match = re.match(r"scan_(?:in|out)\[(\d+)\]", name)
    if match:
        chain = int(match.group(1))
        if chain < 32:
            return "north" if chain < 16 else "south"
        return "west"
    if name == "core_clk":
        return "north"
    if name in ("pclk", "presetn", "core_rst_n", "test_mode", "scan_en", "psel", "penable", "pwrite", "pready", "pslverr") \
            or re.match(r"(paddr|pwdata|prdata)\[", name):
        return "west"
    return None


if __name__ == "__main__":
    sys.exit(1 if main() else 0)
