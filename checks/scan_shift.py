#!/usr/bin/env python3
# ============================================================================
# scan_shift.py    Scan shift simulation through every chain
# ============================================================================

import argparse
import os
import random
import re
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "tools"))
import check_simulation as bench
import netlist

PERIOD_NS = 10
MARGIN = 64
LOCKUP = re.compile(r"^D[HL]Lx")


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def scan_ends(graph, net, partitions, seen, inverted=0, latches=0):
    """Scan inputs and scan output ports that a net reaches through buffers,
    inverters and lockup latches, each with the inversions and latches on
    the way"""
    if net in seen:
        return []
    seen.add(net)
    found = []
    for name, pin in graph.loads[net]:
        if name == "PORT":
            if pin.startswith("scan_out"):
                found.append(((name, pin), inverted, latches))
            continue
        cell = graph.cells[name][0]
        if cell.startswith("SDF") and pin == "SI":
            found.append(((name, pin), inverted, latches))
        elif partitions and cell in partitions and pin in partitions[cell]:
            found.append(((name, pin), inverted, latches))
        elif pin == "A" and (netlist.INVERTER.match(cell) or netlist.BUFFER.match(cell)):
            step = 1 if netlist.INVERTER.match(cell) else 0
            found.extend(scan_ends(graph, graph.net_of(name, "Y"), partitions, seen, inverted + step, latches))
        elif pin == "D" and LOCKUP.match(cell):
            found.extend(scan_ends(graph, graph.net_of(name, "Q"), partitions, seen, inverted, latches + 1))
    return found


def trace_chain(graph, start_net, partitions=None):
    """Flops, inversions, end and lockup latches of the chain from a net.

    partitions maps an instance's master to a dict of its own chains,
    scan_in[j] -> (flops, inversions, 'scan_out[j]', latches)
    """
    flops = inversions = lockups = 0
    net = graph.find(start_net)
    seen = set()
    while True:
        ends = scan_ends(graph, net, partitions, set())
        if len(ends) != 1:
            return flops, inversions, f"{len(ends)} scan loads after {flops} flops", lockups
        (name, pin), inverted, latches = ends[0]
        inversions += inverted
        lockups += latches
        if name == "PORT":
            return flops, inversions, pin, lockups
        if name in seen:
            return flops, inversions, "a loop", lockups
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
            lockups += inner[3]
            net = graph.net_of(name, inner[2])


def chains(module, partitions=None, blocks=()):
    graph = netlist.Graph(module, blocks)
    found = {}
    for bit in module.port_bits("input"):
        match = re.match(r"scan_in\[(\d+)\]$", bit)
        if match:
            found[int(match.group(1))] = trace_chain(graph, bit, partitions)
    return found


def structure(paths, top):
    """Chains of the top module, through the chains of any module it instantiates"""
    modules = {}
    for path in paths:
        if not os.path.exists(path):
            bench.fail(f"netlist {path} missing")
        modules.update(netlist.read(path))
    if top not in modules:
        bench.fail(f"no module {top} in {' '.join(paths)}")
    inner, blocks = {}, {}
    used = {cell for cell, name, pins in modules[top].instances}
    for name in sorted(used & (set(modules) - {top})):
        module = modules[name]
        blocks[name] = {port for port in module.ports if module.direction[port] == "output"}
        inner[name] = {f"scan_in[{k}]": value for k, value in chains(module, blocks=blocks).items()
                       if value[2] == f"scan_out[{k}]"}
    return modules[top], chains(modules[top], inner or None, blocks)


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

def write_bench(path, module, chains, cycles, pattern_file, result_file):
    regs, connections = bench.declarations(module)
    width = max(chains) + 1
    clocks = [p for p in ("core_clk", "pclk") if p in module.ports]
    held_high = [p for p in ("core_rst_n", "presetn", "scan_en", "test_mode") if p in module.ports]
    idle = [p for p in module.ports if module.direction[p] == "input" and p not in clocks + held_high + ["scan_in"]]
    text = f"""`timescale 1ns/1ps
module scan_tb;
{regs}

    {module.name} dut (
{connections}
    );

    reg [{width - 1}:0] pattern [0:{cycles - 1}];
    integer cycle, file;

    // Clocks in phase
    initial begin
{chr(10).join(f"        {c} = 1'b0;" for c in clocks)}
        forever begin
            #{PERIOD_NS // 2};
{chr(10).join(f"            {c} = ~{c};" for c in clocks)}
        end
    end

    // Shift mode, resets inactive, other inputs idle
    initial begin
{chr(10).join(f"        {p} = 1'b1;" for p in held_high)}
{chr(10).join(f"        {p} = '0;" for p in idle)}
        $readmemb("{pattern_file}", pattern);
        file = $fopen("{result_file}", "w");
        scan_in = '0;
        #2;
        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
            $fwrite(file, "%b\\n", scan_out);
            scan_in = pattern[cycle];
            #{PERIOD_NS};
        end
        $fclose(file);
        $finish;
    end
endmodule
"""
    open(path, "w").write(text)


# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, required=True, help="chains expected")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    started = time.time()

    # Structure: length and inversions of each chain
    module, chains = structure(args.netlists, args.top)
    broken = {k: v for k, v in chains.items() if v[2] != f"scan_out[{k}]"}
    if len(chains) != args.chains or broken:
        for k, (flops, inversions, end, lockups) in sorted(chains.items()):
            print(f"chain_{k}_traced {flops} flops, ends at {end}")
        bench.fail(f"{len(chains)} chains of {args.chains} traced, {len(broken)} broken")

    # Pattern: random bits, different in each chain
    longest = max(flops for flops, inversions, end, lockups in chains.values())
    cycles = 2 * longest + MARGIN
    generator = random.Random(9)
    width = max(chains) + 1
    rows = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    pattern_file = os.path.join(args.out, "pattern.txt")
    result_file = os.path.join(args.out, "scan_out.txt")
    with open(pattern_file, "w") as file:
        for row in rows:
            file.write("".join(str(bit) for bit in reversed(row)) + "\n")
    if os.path.exists(result_file):
        os.remove(result_file)

    bench_file = os.path.join(args.out, "scan_tb.sv")
    write_bench(bench_file, module, chains, cycles, pattern_file, result_file)
    files = [bench.cell_library(args.out), bench.MACRO_MODEL, *[os.path.abspath(p) for p in args.netlists], bench_file]
    bench.simulate(args.out, files, "scan_tb", "scan_sim")

    # Every bit out after the chain's length, inverted by its parity
    if not os.path.exists(result_file):
        bench.fail(f"no result file {result_file}")
    lines = [line.strip() for line in open(result_file)]
    if len(lines) != cycles or any(len(line) != width for line in lines):
        bench.fail(f"result file has {len(lines)} rows of {cycles}, or rows of the wrong width")
    outputs = [[line[width - 1 - k] for k in range(width)] for line in lines]

    failures = 0
    total_flops = 0
    total_lockups = 0
    for k in sorted(chains):
        flops, inversions, end, lockups = chains[k]
        total_flops += flops
        total_lockups += lockups
        parity = inversions % 2
        seen = [outputs[t][k] for t in range(cycles)]
        known = next((t for t, bit in enumerate(seen) if bit in "01"), None)
        wrong = sum(1 for t in range(flops, cycles) if seen[t] != str(rows[t - flops][k] ^ parity))
        checked = cycles - flops
        ok = known == flops and wrong == 0
        failures += not ok
        print(f"chain_{k}_length {flops}")
        print(f"chain_{k}_inversions {inversions}")
        print(f"chain_{k}_lockups {lockups}")
        print(f"chain_{k}_first_known_cycle {known}")
        print(f"chain_{k}_bits_wrong {wrong} of {checked}")
    print(f"{args.level}_chains {len(chains)}")
    print(f"{args.level}_scan_flops {total_flops}")
    print(f"{args.level}_lockups {total_lockups}")
    print(f"{args.level}_chains_failed {failures}")
    print(f"{args.level}_scan_seconds {time.time() - started:.0f}")
    if failures:
        print(f"FAIL  {args.level} scan shift: {failures} of {len(chains)} chains")
        return 1
    print(f"PASS  {args.level} scan shift: {len(chains)} chains, every bit out after the chain's length")
    return 0


if __name__ == "__main__":
    sys.exit(main())
