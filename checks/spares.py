#!/usr/bin/env python3
# ============================================================================
# spares.py    Spare cell groups of a routed level
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

# Cells of one group, by the name's last part
KINDS = {
    "nand2_0": "NAND2xp33", "nand2_1": "NAND2xp33",
    "nor2_0": "NOR2xp33", "nor2_1": "NOR2xp33",
    "inv_0": "INVx1", "inv_1": "INVx1",
    "aoi22_0": "AOI22xp33", "buf_0": "BUFx2",
    "flop_0": "SDFHx1", "tie": "TIELOx1",
}
OUTPUTS = {"Y", "QN", "L"}
NAME = re.compile(r"^spare_(\w+?)_(\d+)_(" + "|".join(KINDS) + r")$")


def fail(message):
    print(f"FAIL  spares: {message}")
    sys.exit(1)


def read_def(path):
    cells = {}
    pins = defaultdict(list)
    section = None
    net = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                place = re.search(r"\+ (?:PLACED|FIXED|LOCKED) \( (\d+) (\d+) \)", line)
                cells[words[1]] = (words[2], place and (int(place.group(1)), int(place.group(2))))
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                    pins[(inst, pin)].append(net)
    return cells, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def-file", required=True)
    parser.add_argument("--groups", type=int, required=True, help="spare groups the level must hold")
    parser.add_argument("--units", type=int, default=1000, help="DEF units per micron")
    args = parser.parse_args()

    cells, pins = read_def(args.def_file)
    groups = defaultdict(dict)
    for name, (master, place) in cells.items():
        if not name.startswith("spare_"):
            continue
        match = NAME.match(name)
        if not match:
            fail(f"{name} is no spare group's cell")
        region, index, kind = match.groups()
        if not master.startswith(KINDS[kind] + "_"):
            fail(f"{name} is a {master}, not a {KINDS[kind]}")
        if place is None:
            fail(f"{name} is not placed")
        groups[(region, int(index))][kind] = (name, master, place)

    if len(groups) != args.groups:
        fail(f"{len(groups)} spare groups in {args.def_file}, expected {args.groups}")

    problems = []
    for (region, index), members in sorted(groups.items()):
        missing = set(KINDS) - set(members)
        if missing:
            problems.append(f"group {region} {index} lacks {', '.join(sorted(missing))}")
            continue
        tie_nets = pins.get((members["tie"][0], "L"), [])
        if len(tie_nets) != 1:
            problems.append(f"group {region} {index}: tie cell output on {len(tie_nets)} nets")
            continue
        for kind, (name, master, _) in members.items():
            connected = [(pin, net) for (inst, pin), nets in pins.items() if inst == name for net in nets]
            for pin, net in connected:
                if pin in OUTPUTS and kind != "tie":
                    problems.append(f"{name}/{pin} drives {net}, spare outputs stay open")
                elif pin not in OUTPUTS and net != tie_nets[0]:
                    problems.append(f"{name}/{pin} is on {net}, not on the group's tie net")
            inputs = [pin for pin, _ in connected if pin not in OUTPUTS]
            if kind == "flop_0" and "CLK" not in inputs:
                problems.append(f"{name}/CLK is not tied")
        if problems:
            break
    if problems:
        fail(problems[0] + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""))

    # Regions
    print(f"{'Region':<14}{'Groups':>7}{'Cells':>7}  Places (um)")
    regions = defaultdict(list)
    for (region, index), members in sorted(groups.items()):
        x, y = members["flop_0"][2]
        regions[region].append(f"({x / args.units:.1f}, {y / args.units:.1f})")
    for region, places in regions.items():
        print(f"{region:<14}{len(places):>7}{len(places) * len(KINDS):>7}  {' '.join(places)}")
    kinds = defaultdict(int)
    for members in groups.values():
        for kind, (_, master, _) in members.items():
            kinds[KINDS[kind]] += 1
    print("Cells by type: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    print(f"PASS  spares: {len(groups)} groups of {len(KINDS) - 1} cells and a tie cell, inputs tied, outputs open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
