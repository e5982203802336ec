#!/usr/bin/env python3
# ============================================================================
# targets.py    Specification targets that sign-off does not measure
# ============================================================================

import argparse
import glob
import json
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lef")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FILL = re.compile(r"^(FILLER|DECAP)")

# Limits of the specification (sections 6.1, 7 and 11.4)
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE = 0.5
SLVT_MAX_PCT = 28.0
HOLD_MAX_PCT = 8.0
IR_SHARE_PCT = {"iwq_part": 1.0, "helvite_iwq": 2.0}
IR_BLOCK_PCT = 3.0
COPIES = {"iwq_part": 8, "helvite_iwq": 1}


class CheckFailed(Exception):
    pass


def need(path):
    if not path or not os.path.exists(path):
        raise CheckFailed(f"missing {path}")
    return path


def lef_sizes(extra=()):
    sizes = {}
    files = sorted(glob.glob(os.path.join(LEF_DIR, "asap7sc7p5t_28_*_1x_*.lef")))
    files.append(os.path.join(LEF_DIR, "fakeregfile_128x64.lef"))
    for path in [*files, *extra]:
        text = open(need(path)).read()
        for name, width, height in re.findall(r"MACRO\s+(\S+)\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    if not sizes:
        raise CheckFailed("no cell sizes read")
    return sizes


def area_of(sizes, master):
    if master not in sizes:
        raise CheckFailed(f"no size for {master}")
    width, height = sizes[master]
    return width * height


def cells_of(path, top):
    """Instance name and master of each cell in a level's own netlist"""
    modules = netlist.read(need(path))
    if top not in modules:
        raise CheckFailed(f"no module {top} in {path}")
    return [(name, cell) for cell, name, pins in modules[top].instances]


# ----------------------------------------------------------------------------
# Utilization of the routed partition
# ----------------------------------------------------------------------------

def utilization(args):
    sizes = lef_sizes()
    text = open(need(args.def_file)).read()
    dbu = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckFailed("no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise CheckFailed(f"{len(components)} components read of {section.group(1)}")

    # Core: the rows' outline
    site_height = 0.270
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        raise CheckFailed("no ROW statements")
    x0 = min(int(r[0]) for r in rows) / dbu
    y0 = min(int(r[1]) for r in rows) / dbu
    x1 = max(int(r[0]) + int(r[2]) * int(r[4]) for r in rows) / dbu
    y1 = max(int(r[1]) for r in rows) / dbu + site_height
    core = (x1 - x0) * (y1 - y0)

    counted = Counter()
    for name, master in components:
        if FILL.match(master):
            kind = "fill"
        elif master.startswith("TAPCELL"):
            kind = "taps"
        elif master.startswith("fakeregfile"):
            kind = "macros"
        else:
            kind = "cells"
        counted[kind] += area_of(sizes, master)
    used = counted["cells"] + counted["taps"] + counted["macros"]
    value = 100.0 * used / core
    print(f"part_core_um2 {core:.1f} ({x1 - x0:.3f} x {y1 - y0:.3f})")
    for kind in ("cells", "taps", "macros", "fill"):
        print(f"part_{kind}_area_um2 {counted[kind]:.1f}")
    print(f"part_utilization_pct {value:.1f}")
    return abs(value - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE, \
        f"partition utilization {value:.1f}% (target {UTILIZATION_PCT:.1f} within {UTILIZATION_TOLERANCE:.1f} points, fill and decaps left out)"


# ----------------------------------------------------------------------------
# SLVT share of cells, and hold buffers' share of cell area
# ----------------------------------------------------------------------------

def levels(args):
    found = {}
    for level, path in (("iwq_part", args.part_netlist), ("helvite_iwq", args.top_netlist)):
        found[level] = [(name, cell) for name, cell in cells_of(path, level)
                        if not PHYSICAL.match(cell) and cell not in ("iwq_part",) and not cell.startswith("fakeregfile")]
    return found


def slvt(args):
    found = levels(args)
    total = slvt_total = 0
    ok = True
    for level, cells in found.items():
        flavours = Counter(cell.rsplit("_", 1)[1] for name, cell in cells)
        share = 100.0 * flavours["SL"] / len(cells)
        print(f"{level}_cells {len(cells)}")
        print(f"{level}_slvt_cells {flavours['SL']}")
        print(f"{level}_slvt_pct {share:.2f}")
        ok &= share <= SLVT_MAX_PCT
        total += COPIES[level] * len(cells)
        slvt_total += COPIES[level] * flavours["SL"]
    share = 100.0 * slvt_total / total
    print(f"block_cells {total}")
    print(f"block_slvt_pct {share:.2f}")
    ok &= share <= SLVT_MAX_PCT
    return ok, f"SLVT share {share:.2f}% of the block's cells, each level at most {SLVT_MAX_PCT:.0f}%"


def hold(args):
    sizes = lef_sizes()
    found = levels(args)
    total = hold_total = 0.0
    ok = True
    for level, cells in found.items():
        area = sum(area_of(sizes, cell) for name, cell in cells)
        # Hold repair names its buffers hold1, hold2 and so on
        held = [(name, cell) for name, cell in cells if re.match(r"hold\d+$", name)]
        held_area = sum(area_of(sizes, cell) for name, cell in held)
        share = 100.0 * held_area / area
        print(f"{level}_cell_area_um2 {area:.1f}")
        print(f"{level}_hold_buffers {len(held)}")
        print(f"{level}_hold_area_um2 {held_area:.1f}")
        print(f"{level}_hold_area_pct {share:.2f}")
        ok &= share < HOLD_MAX_PCT
        total += COPIES[level] * area
        hold_total += COPIES[level] * held_area
    share = 100.0 * hold_total / total
    print(f"block_hold_area_pct {share:.2f}")
    ok &= share < HOLD_MAX_PCT
    return ok, f"hold buffers {share:.2f}% of the block's cell area, each level under {HOLD_MAX_PCT:.0f}%"


# ----------------------------------------------------------------------------
# IR drop shares, from each level's sign-off report
# ----------------------------------------------------------------------------

def ir(args):
    total = 0.0
    ok = True
    missing = []
    for level, path in (("iwq_part", args.part_report), ("helvite_iwq", args.top_report)):
        if not os.path.exists(path):
            print(f"{level}_ir_drop_pct not run ({path} missing)")
            missing.append(level)
            continue
        report = json.load(open(path))
        value = report.get("figures", {}).get("ir_drop_pct")
        if value is None:
            print(f"{level}_ir_drop_pct not run (no ir_drop_pct in {path})")
            missing.append(level)
            continue
        print(f"{level}_ir_drop_pct {value:.4f}")
        print(f"{level}_ir_share_pct {IR_SHARE_PCT[level]:.1f}")
        ok &= value <= IR_SHARE_PCT[level]
        total += value
    if missing:
        return False, f"IR drop not run at {' and '.join(missing)}"
    print(f"block_ir_drop_pct {total:.4f}")
    ok &= total <= IR_BLOCK_PCT
    return ok, f"IR drop {total:.4f}% over both levels, shares 1.0% and 2.0% of {IR_BLOCK_PCT:.0f}%"


# ----------------------------------------------------------------------------
# Clock insertion delay and skew, from the clock tree report of each level
# ----------------------------------------------------------------------------

def clock(args):
    ok = True
    lines = 0
    for level, pattern, database in (("iwq_part", args.part_clock, args.part_db), ("helvite_iwq", args.top_clock, args.top_db)):
        for corner in ("slow", "fast"):
            path = pattern.replace("CORNER", corner)
            if not os.path.exists(path):
                print(f"{level}_clock_{corner} not run ({path} missing)")
                ok = False
                continue
            if database and os.path.exists(database) and os.path.getmtime(path) < os.path.getmtime(database):
                print(f"{level}_clock_{corner} stale (older than {database})")
                ok = False
                continue
            text = open(path).read()
            for label, key in (("registers", "registers"), ("macro pins", "macro")):
                # The top's report names the clock ahead of its registers
                match = re.search(rf"^\s+(?:core_clk\s+)?{label}\s+(\d+) pins\s+min\s+([\d.-]+)\s+max\s+([\d.-]+)\s+mean\s+([\d.-]+)\s+skew\s+([\d.-]+) ps", text, re.M)
                if not match:
                    if key == "macro" and re.search(r"^\s+macro pins\s+none", text, re.M):
                        continue
                    partitions = re.search(r"^\s+partitions' latest registers ([+-][\d.]+) to ([+-][\d.]+) ps from the top's core_clk mean", text, re.M)
                    if key == "macro" and level == "helvite_iwq" and partitions:
                        print(f"{level}_partition_latest_ps_{corner} {partitions.group(1)} to {partitions.group(2)} from the mean")
                        continue
                    print(f"{level}_clock_{corner} unparsed ({label} line missing in {path})")
                    ok = False
                    continue
                pins, low, high, mean, skew = match.groups()
                print(f"{level}_{key}_clock_pins_{corner} {pins}")
                print(f"{level}_{key}_insertion_ps_{corner} {mean} (min {low}, max {high})")
                print(f"{level}_{key}_skew_ps_{corner} {skew}")
                lines += 1
    return ok and lines > 0, "clock insertion delay and skew reported at both corners of both levels"


CHECKS = {"utilization": utilization, "slvt": slvt, "hold": hold, "ir": ir, "clock": clock}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=sorted(CHECKS))
    parser.add_argument("--def-file")
    parser.add_argument("--part-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--part-report")
    parser.add_argument("--top-report")
    parser.add_argument("--part-clock", help="report path with CORNER for the corner")
    parser.add_argument("--top-clock")
    parser.add_argument("--part-db")
    parser.add_argument("--top-db")
    args = parser.parse_args()
    try:
        ok, text = CHECKS[args.check](args)
    except (CheckFailed, netlist.NetlistError, OSError, ValueError, AttributeError, ZeroDivisionError) as error:
        print(f"FAIL  {args.check}: {error}")
        return 1
    print(f"{'PASS' if ok else 'FAIL'}  {text}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
