#!/usr/bin/env python3
# ============================================================================
# eco_counts.py    ECO cell counts of each level and the block
# ============================================================================

import argparse
import sys

# Specification: at most 3% of the instances added, resized or moved
CHANGED_MAX_PCT = 3.0
COPIES = {"iwq_part": 8, "helvite_iwq": 1}
FIELDS = ("instances", "added", "hold_added", "resized", "moved", "removed", "changed", "spares")


def read(path):
    values = {}
    try:
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) == 2:
                    values[words[0]] = words[1]
    except OSError as error:
        raise SystemExit(f"FAIL  eco counts: {error}")
    missing = [name for name in ("level",) + FIELDS if name not in values]
    if missing:
        raise SystemExit(f"FAIL  eco counts: {path} lacks {', '.join(missing)}")
    counts = {name: int(values[name]) for name in FIELDS}
    counts["level"] = values["level"]
    if counts["level"] not in COPIES:
        raise SystemExit(f"FAIL  eco counts: unknown level {counts['level']} in {path}")
    if counts["instances"] <= 0:
        raise SystemExit(f"FAIL  eco counts: no instances in {path}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = [read(args.part), read(args.top)]
    block = {"level": "block"}
    for name in FIELDS:
        block[name] = sum(COPIES[row["level"]] * row[name] for row in rows)
    rows.append(block)

    lines = [f"{'level':<12}" + "".join(f"{name:>11}" for name in FIELDS) + f"{'share':>9}"]
    failed = []
    for row in rows:
        share = 100.0 * row["changed"] / row["instances"]
        lines.append(f"{row['level']:<12}" + "".join(f"{row[name]:>11}" for name in FIELDS) + f"{share:>8.2f}%")
        if share > CHANGED_MAX_PCT:
            failed.append(f"{row['level']} {share:.2f}%")
    lines.append("")
    lines.append("The block counts eight partitions and the top. A cell both resized and moved counts once in changed.")
    lines.append("Spare cells are counted apart from the fix and are not in changed or its share.")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if failed:
        print(f"FAIL  eco counts: over {CHANGED_MAX_PCT:.0f}% changed at {', '.join(failed)}")
        return 1
    print(f"PASS  eco counts: every level and the block at most {CHANGED_MAX_PCT:.0f}% changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
