#!/usr/bin/env python3
# ============================================================================
# flat_timing.py    Flat timing sessions, each mode at each corner
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
PARTITIONS = [f"u_part_{p}" for p in range(8)]
TIMEOUT_S = 3600


def session(args, mode, corner):
    key = f"{mode}_{corner}"
    env = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_TOP_STAGE=args.stage,
               FLAT_PARTITIONS=" ".join(PARTITIONS), FLAT_TOP_NETLIST=args.top_netlist,
               FLAT_TOP_SPEF=args.top_spef, FLAT_PART_NETLIST=args.part_netlist,
               FLAT_PART_SPEF=args.part_spef, FLAT_SDC=args.sdc, FLAT_REPORTS=args.out,
               FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    log = os.path.join(args.out, f"{key}.log")
    command = ["sta", "-no_splash", "-threads", "1", "-exit", os.path.join(HERE, "flat_timing.tcl")]
    try:
        with open(log, "w") as file:
            code = subprocess.run(command, env=env, stdout=file, stderr=subprocess.STDOUT, cwd=args.out,
                                  timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        return key, None, f"timed out after {TIMEOUT_S} s"
    except FileNotFoundError:
        return key, None, "sta not found"
    lines = [line for line in open(log) if line.startswith(("flat_", "FAIL"))]
    if code != 0 or not any(line.startswith(f"flat_done_{key} ") for line in lines):
        return key, lines, f"session exited {code}, log {log}"
    return key, lines, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True, choices=("placed", "routed"))
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--part-spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    for name in ("top_netlist", "top_spef", "part_netlist", "part_spef", "sdc", "out"):
        setattr(args, name, os.path.abspath(getattr(args, name)))
    os.makedirs(args.out, exist_ok=True)
    missing = [p for p in (args.top_netlist, args.top_spef, args.part_netlist, args.part_spef, args.sdc)
               if not os.path.exists(p)]
    if missing:
        print(f"FAIL  flat timing: missing {' '.join(missing)}")
        return 1

    started = time.time()
    print(f"flat_top_stage {args.stage}")
    if args.stage == "placed":
        print("flat_top_parasitics estimated from the placement, clocks ideal")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda pair: session(args, *pair), [(m, c) for m in MODES for c in CORNERS]))

    failures = []
    for key, lines, error in results:
        for line in lines or []:
            if not line.startswith("flat_done_"):
                print(line.rstrip())
        if error:
            failures.append(f"{key} {error}")
            continue
        for check in ("setup", "hold"):
            wns = next((float(l.split()[1]) for l in lines if l.startswith(f"flat_{check}_wns_ps_{key} ")), None)
            if wns is None:
                failures.append(f"{key} {check} not reported")
            elif wns < 0:
                failures.append(f"{key} {check} {wns:.1f} ps")
    print(f"flat_seconds {time.time() - started:.0f}")
    if failures:
        print(f"FAIL  flat timing: {'; '.join(failures)}")
        return 1
    print(f"PASS  flat timing: setup and hold met in {len(MODES)} modes at {len(CORNERS)} corners ({args.stage} top)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
