#!/usr/bin/env python3
# ============================================================================
# macro_places.py    Macro placements of an ECO against its start
# ============================================================================

import argparse
import re
import sys

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|COVER|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)


def macros(path, masters):
    found = {}
    with open(path) as file:
        text = file.read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"FAIL  macro places: no COMPONENTS section in {path}")
    for statement in text[start:end].split(";")[1:]:
        match = COMPONENT.search(statement)
        if match and match.group(2) in masters:
            name, master, status, x, y, orient = match.groups()
            found[name] = (master, status, int(x), int(y), orient)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF the ECO started from")
    parser.add_argument("--final", required=True, help="DEF the ECO wrote")
    parser.add_argument("--master", action="append", required=True, help="macro cell name")
    args = parser.parse_args()

    start = macros(args.start, set(args.master))
    final = macros(args.final, set(args.master))
    if not start:
        print(f"FAIL  macro places: no instance of {', '.join(args.master)} in {args.start}")
        return 1

    faults = []
    for name, place in sorted(start.items()):
        if name not in final:
            faults.append(f"{name} is gone")
        elif final[name] != place:
            faults.append(f"{name} {' '.join(map(str, place))} became {' '.join(map(str, final[name]))}")
    for name in sorted(set(final) - set(start)):
        faults.append(f"{name} is new")

    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"FAIL  macro places: {len(faults)} of {len(start)} macros differ from the start")
        return 1
    print(f"PASS  macro places: {len(start)} macros where the start had them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
