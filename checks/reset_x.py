#!/usr/bin/env python3
# ============================================================================
# reset_x.py    No unknown control output after reset
# ============================================================================

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "tools"))
import check_simulation as bench
import netlist

# Control outputs of each level (Helvite-IWQ interface, sections 3, 7 and 9)
CONTROL = {
    "helvite_iwq": r"^(rp\d_ready|fab\d_\w*valid|fab\d_\w*credit|fab\d_srsp_\w+|pready|pslverr)$",
    "iwq_part": r"^(rp_ready|req_valid|cmt_avail|cmt_valid|srsp_\w+)$",
}

CORE_PERIOD_NS = 2
APB_PERIOD_NS = 10
RESET_NS = 100
SAMPLE_FROM_NS = 50
AFTER_NS = 200


def write_bench(path, module, control, result_file):
    regs, connections = bench.declarations(module)
    inputs = [p for p in module.ports if module.direction[p] == "input"]
    clocks = [p for p in ("core_clk", "pclk") if p in inputs]
    resets = [p for p in ("core_rst_n", "presetn") if p in inputs]
    enabled = [p for p in inputs if p == "cfg_port_en"]
    idle = [p for p in inputs if p not in clocks + resets + enabled]
    outputs = [p for p in module.ports if module.direction[p] == "output"]
    samples = "\n".join(f'            $fwrite(file, " {p}=%b", {p});' for p in outputs)
    text = f"""`timescale 1ns/1ps
module reset_tb;
{regs}

    {module.name} dut (
{connections}
    );

    integer file;

    // Clocks running from the start, unrelated in phase
    initial begin
        core_clk = 1'b0;
        forever #{CORE_PERIOD_NS / 2} core_clk = ~core_clk;
    end
{"" if "pclk" not in clocks else f'''
    initial begin
        pclk = 1'b0;
        #0.37;
        forever #{APB_PERIOD_NS / 2} pclk = ~pclk;
    end
'''}
    // Resets asserted from time 0, other inputs idle and known
    initial begin
{chr(10).join(f"        {p} = 1'b0;" for p in resets)}
{chr(10).join(f"        {p} = 1'b1;" for p in enabled)}
{chr(10).join(f"        {p} = '0;" for p in idle)}
        file = $fopen("{result_file}", "w");
        #{RESET_NS};
{chr(10).join(f"        {p} = 1'b1;" for p in resets)}
        #{AFTER_NS};
        $fclose(file);
        $finish;
    end

    // Every output at each falling core clock edge
    always @(negedge core_clk) begin
        if ($time >= {SAMPLE_FROM_NS}) begin
            $fwrite(file, "%0d", $time);
{samples}
            $fwrite(file, "\\n");
        end
    end
endmodule
"""
    open(path, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(CONTROL))
    parser.add_argument("--view", required=True, help="name of what is simulated, e.g. rtl or netlist")
    parser.add_argument("--ports", required=True, help="netlist that gives the level's ports")
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    if not os.path.exists(args.ports):
        bench.fail(f"netlist {args.ports} missing")
    missing = [f for f in args.files if not os.path.exists(f)]
    if missing:
        bench.fail(f"missing {' '.join(missing)}")
    module = netlist.read(args.ports)[args.level]
    control = [p for p in module.ports if module.direction[p] == "output" and re.match(CONTROL[args.level], p)]
    control_bits = sum(len(module.bits(p)) for p in control)
    if not control:
        bench.fail("no control output found")

    result_file = os.path.join(args.out, "outputs.txt")
    if os.path.exists(result_file):
        os.remove(result_file)
    bench_file = os.path.join(args.out, "reset_tb.sv")
    write_bench(bench_file, module, control, result_file)
    files = [os.path.abspath(f) for f in args.files]
    # The RTL's clock gate wrapper names the kit's ICG
    files.insert(0, bench.cell_library(args.out))
    bench.simulate(args.out, [bench.MACRO_MODEL, *files, bench_file], "reset_tb", "reset_sim")

    if not os.path.exists(result_file):
        bench.fail(f"no result file {result_file}")
    rows = []
    for line in open(result_file):
        words = line.split()
        rows.append((int(words[0]), dict(word.split("=", 1) for word in words[1:])))
    expected = (RESET_NS + AFTER_NS - SAMPLE_FROM_NS) // CORE_PERIOD_NS
    if len(rows) < expected - 1 or any(set(row) != set(module.ports) - {p for p in module.ports if module.direction[p] == "input"} for _, row in rows):
        bench.fail(f"result file has {len(rows)} samples of about {expected}, or misses outputs")

    unknown = {}
    other = set()
    for time, row in rows:
        for port, value in row.items():
            if re.search(r"[xXzZ]", value):
                if port in control:
                    unknown.setdefault(port, time)
                else:
                    other.add(port)
    level = f"{args.level}_{args.view}"
    print(f"{level}_control_outputs {len(control)}")
    print(f"{level}_control_output_bits {control_bits}")
    print(f"{level}_samples {len(rows)}")
    print(f"{level}_control_outputs_unknown {len(unknown)}")
    for port, time in sorted(unknown.items()):
        print(f"{level}_unknown_{port} first at {time} ns")
    print(f"{level}_other_outputs_unknown {len(other)} ({' '.join(sorted(other))})")
    if unknown:
        print(f"FAIL  {level}: {len(unknown)} control outputs unknown after reset")
        return 1
    print(f"PASS  {level}: {len(control)} control outputs known from {SAMPLE_FROM_NS} ns, reset released at {RESET_NS} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
