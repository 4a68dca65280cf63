#!/usr/bin/env python3
"""Four-state Icarus simulation of the road_matcher netlist with the kit's cell models."""

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

CELL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]

# Icarus reports these for every cell model it reads; neither changes the function
QUIET = re.compile(r"ifnone with an edge-sensitive path|Timing checks are not supported")


def rvt_copy(netlist, work, index):
    """The kit ships Verilog only for its RVT cells. LVT and SLVT cells have the
    same function, so a copy of the netlist names the RVT cell instead."""
    # Routed netlists of both levels are all named 6_final.v in folders named
    # base, so the copy is named by its place in the argument list.
    target = os.path.join(work, f"netlist{index}_{os.path.basename(netlist)}")
    with open(netlist) as source, open(target, "w") as copy:
        for line in source:
            copy.write(re.sub(r"(_ASAP7_75t_)S?L\b", r"\1R", line))
    return target


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("test", choices=["bist", "xcheck"])
    parser.add_argument("inputs", nargs="+", help="top netlist, tile netlist, then plusargs (+fault=BANK,ADDRESS,BIT)")
    parser.add_argument("--work", help="build folder (default build/netlist_sim/TEST)")
    args = parser.parse_args()
    netlists = [item for item in args.inputs if not item.startswith("+")]
    plusargs = [item for item in args.inputs if item.startswith("+")]

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    cells = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    work = os.path.abspath(args.work or os.path.join(ROOT, "build", "netlist_sim", args.test))
    os.makedirs(work, exist_ok=True)

    sources = [os.path.join(ROOT, "tb", "netlist_tb.sv"), os.path.join(ROOT, "tb", "fakeram_256x64_model.sv")]
    models = [os.path.join(cells, model) for model in CELL_MODELS]
    for path in sources + netlists + models:
        if not os.path.isfile(path):
            sys.exit(f"netlist_sim: {path} is missing")
    sources += [rvt_copy(netlist, work, index) for index, netlist in enumerate(netlists)] + models

    # Compile
    image = os.path.join(work, "netlist_tb.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "netlist_tb"] + sources
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    messages = [line for line in (result.stdout + result.stderr).splitlines() if not QUIET.search(line)]
    with open(os.path.join(work, "compile.log"), "w") as log:
        log.write(" ".join(command) + "\n" + "\n".join(messages) + "\n")
    if result.returncode != 0:
        print("\n".join(messages[:30]))
        sys.exit(f"netlist_sim: compile failed, see {work}/compile.log")

    # Run
    command = ["vvp", "-n", image, f"+test={args.test}"] + plusargs
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    output = result.stdout + result.stderr
    with open(os.path.join(work, "run.log"), "w") as log:
        log.write(" ".join(command) + "\n" + output)
    lines = [line for line in output.splitlines() if line.strip()]
    for line in lines:
        if line.startswith(("NETLIST", "bist:", "IDCODE")):
            print(line)
    passed = result.returncode == 0 and "NETLIST PASS" in lines and not any("NETLIST FAIL" in line for line in lines)
    print(f"netlist_sim {args.test}: {'PASS' if passed else 'FAIL'} in {time.time() - start:.0f} s, log {work}/run.log")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
