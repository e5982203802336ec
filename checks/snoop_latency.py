#!/usr/bin/env python3
# ============================================================================
# snoop_latency.py    Partition snoop latency, pin to pin
# ============================================================================

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "tools"))
import check_simulation as bench
import netlist

# Helvite-IWQ interface, section 6: four cycles from the snoop pins to the
# response pins inside the partition
LATENCY_CYCLES = 4
SNOOPS = 3
PERIOD_NS = 2


def write_bench(path, module, result_file):
    regs, connections = bench.declarations(module)
    idle = [p for p in module.ports if module.direction[p] == "input" and p not in ("core_clk", "core_rst_n", "cfg_port_en")]
    text = f"""`timescale 1ns/1ps
module snoop_tb;
{regs}

    iwq_part dut (
{connections}
    );

    integer file, edges, sent, snoop, waited;
    reg counting;

    initial begin
        core_clk = 1'b0;
        forever #{PERIOD_NS / 2} core_clk = ~core_clk;
    end

    // Rising edges since the snoop was put on the pins
    always @(posedge core_clk) edges = edges + 1;

    initial begin
        edges = 0;
        core_rst_n = 1'b0;
        cfg_port_en = 1'b1;
{chr(10).join(f"        {p} = '0;" for p in idle)}
        file = $fopen("{result_file}", "w");
        repeat (8) @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (12) @(negedge core_clk);
        for (snoop = 0; snoop < {SNOOPS}; snoop = snoop + 1) begin
            // On the pins in one cycle, after an edge
            snp_valid = 1'b1;
            snp_addr = 46'h123456789 + snoop;
            sent = edges;
            @(negedge core_clk);
            snp_valid = 1'b0;
            waited = 0;
            while (srsp_valid !== 1'b1 && waited < 20) begin
                @(negedge core_clk);
                waited = waited + 1;
            end
            if (srsp_valid === 1'b1)
                $fwrite(file, "snoop %0d latency %0d hit %b ahead %b\\n", snoop, edges - sent, srsp_hit, srsp_ahead);
            else
                $fwrite(file, "snoop %0d no response\\n", snoop);
            repeat (10) @(negedge core_clk);
        end
        $fclose(file);
        $finish;
    end
endmodule
"""
    open(path, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--ports", required=True, help="netlist that gives the partition's ports")
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    missing = [f for f in [args.ports, *args.files] if not os.path.exists(f)]
    if missing:
        bench.fail(f"missing {' '.join(missing)}")

    module = netlist.read(args.ports)["iwq_part"]
    result_file = os.path.join(args.out, "latency.txt")
    if os.path.exists(result_file):
        os.remove(result_file)
    bench_file = os.path.join(args.out, "snoop_tb.sv")
    write_bench(bench_file, module, result_file)
    files = [bench.cell_library(args.out), bench.MACRO_MODEL, *[os.path.abspath(f) for f in args.files], bench_file]
    bench.simulate(args.out, files, "snoop_tb", "snoop_sim")

    if not os.path.exists(result_file):
        bench.fail(f"no result file {result_file}")
    latencies = []
    for line in open(result_file):
        words = line.split()
        if len(words) >= 4 and words[2] == "latency":
            latencies.append(int(words[3]))
        else:
            print(f"snoop_{args.view}_{line.strip().replace(' ', '_')}")
    print(f"part_snoop_responses_{args.view} {len(latencies)} of {SNOOPS}")
    if len(latencies) != SNOOPS:
        print(f"FAIL  partition snoop latency ({args.view}): {SNOOPS - len(latencies)} snoops unanswered")
        return 1
    print(f"part_snoop_latency_cycles_{args.view} {max(latencies)}")
    print(f"part_snoop_latency_min_cycles_{args.view} {min(latencies)}")
    if set(latencies) != {LATENCY_CYCLES}:
        print(f"FAIL  partition snoop latency ({args.view}): {sorted(set(latencies))} cycles, not {LATENCY_CYCLES}")
        return 1
    print(f"PASS  partition snoop latency ({args.view}): {LATENCY_CYCLES} cycles pin to pin in {SNOOPS} snoops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
