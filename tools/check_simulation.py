# ============================================================================
# check_simulation.py    Cell models, benches and the four-state simulator
# ============================================================================

import glob
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
MACRO_MODEL = os.path.join(ROOT, "sim/fakeregfile_128x64.sv")
THREADS = os.environ.get("CHECK_THREADS", "3")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def cell_library(out_dir):
    """The kit's RVT models, copied for the LVT and SLVT names"""
    sources = sorted(glob.glob(os.path.join(CELL_MODELS, "asap7sc7p5t_*.v")))
    sources.append(os.path.join(CELL_MODELS, "empty.v"))
    if len(sources) < 6:
        fail(f"cell models missing under {CELL_MODELS}")
    path = os.path.join(out_dir, "asap7_cells.v")
    blocks, names = [], set()
    for source in sources:
        text = open(source).read()
        for block in re.findall(r"^(?:module|primitive)\b.*?^end(?:module|primitive)\b", text, re.S | re.M):
            # The primitives stand in every file of the kit
            name = block.split()[1].split("(")[0]
            if name in names:
                continue
            names.add(name)
            blocks.append(block)
            name = re.match(r"module\s+(\w+_ASAP7_75t_)R\b", block)
            if name:
                for flavour in ("L", "SL"):
                    blocks.append(re.sub(rf"\b{name.group(1)}R\b", f"{name.group(1)}{flavour}", block, count=1))
    if not any(b.startswith("module SDFHx1_ASAP7_75t_L") for b in blocks):
        fail("cell models: no SDFHx1 model")
    with open(path, "w") as file:
        file.write("`timescale 1ns/1ps\n")
        file.write("\n\n".join(blocks) + "\n")
    return path


def declarations(module):
    """Bench registers and wires for each port, and the instance's connections"""
    lines, connections = [], []
    for port in module.ports:
        width = module.width.get(port)
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        kind = "reg" if module.direction[port] == "input" else "wire"
        lines.append(f"    {kind} {vector}{port};")
        connections.append(f"        .{port}({port})")
    return "\n".join(lines), ",\n".join(connections)


def simulate(out_dir, files, top, log_name, timeout_s=3600, extra=()):
    """Run the bench in four states; the log is returned, a failure ends the check"""
    out_dir = os.path.abspath(out_dir)
    listing = os.path.join(out_dir, f"{log_name}.f")
    with open(listing, "w") as file:
        file.write("\n".join(files) + "\n")
    command = ["poppy", "sim", "-f", listing, "--top", top, "-nospecify", "--timescale", "1ns/1ps",
               "--threads", THREADS, "--build-threads", THREADS, *extra]
    log = os.path.join(out_dir, f"{log_name}.log")
    try:
        with open(log, "w") as file:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, cwd=out_dir, timeout=timeout_s)
    except FileNotFoundError:
        fail("simulator not found")
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {timeout_s} s, log {log}")
    text = open(log).read()
    if result.returncode != 0:
        print("\n".join(text.splitlines()[-15:]))
        fail(f"simulation exited {result.returncode}, log {log}")
    return text
