#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist in Verilator, checked against the chain description."""

import argparse
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, "scripts", "sim", "scan_tb.sv")
SRAM_MODEL = os.path.join(ROOT, "tb", "fakeram_256x64_model.sv")

# Liberty groups whose functions Yosys turns into cell models, at the typical corner
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Cells without a function: taps, fillers and decaps
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Yosys leaves out the integrated clock gate, whose state is a latch on the
# enable, open while CLK is low.
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @*
    if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


def read_chains(path):
    """Chain index to (scan_in, scan_out, length, inversions) from a description."""
    chains = {}
    chain = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                chain = int(words[1])
                chains[chain] = {}
            elif words[0] in ("scan_in", "scan_out", "length", "inversions") and chain is not None:
                chains[chain][words[0]] = words[1]
    return chains


def cell_models(netlists, work, liberty_dir):
    """Verilog models of every cell the netlists use, written once into the work folder."""
    used = set()
    for netlist in netlists:
        with open(netlist) as handle:
            for line in handle:
                match = re.match(r"\s*(\w+_ASAP7_75t_\w+)\s", line)
                if match:
                    used.add(match.group(1))

    models = os.path.join(work, "cells.v")
    if not os.path.isfile(models):
        libraries = []
        for group in LIBERTY_GROUPS:
            for flavour in FLAVOURS.values():
                found = glob.glob(os.path.join(liberty_dir, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
                if len(found) != 1:
                    sys.exit(f"scan_sim: no single {group} {flavour} typical Liberty in {liberty_dir}")
                libraries.append(found[0])
        script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
        script += f"write_verilog -noattr {models}.tmp"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit("scan_sim: yosys could not write the cell models\n" + result.stderr[-2000:])
        os.replace(models + ".tmp", models)

    with open(models) as handle:
        defined = set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    extra = []
    missing = []
    for cell in sorted(used - defined):
        if cell.startswith("ICG"):
            extra.append(CLOCK_GATE.format(name=cell))
        elif PHYSICAL.match(cell):
            extra.append(f"module {cell} ();\nendmodule\n")
        else:
            missing.append(cell)
    if missing:
        sys.exit("scan_sim: no model for " + " ".join(missing))
    extras = os.path.join(work, "cells_extra.v")
    with open(extras, "w") as handle:
        handle.write("".join(extra))
    return [models, extras]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("--netlist", action="append", required=True,
                        help="stitched netlist; for the top, the top's and then the tile's")
    parser.add_argument("--chains", required=True, help="chain description of the level")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs")
    parser.add_argument("--plusarg", action="append", default=[], help="bench plusarg, such as +enable_lead=7")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    liberty_dir = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    start = time.time()

    # Expected lengths and inversions
    chains = read_chains(args.chains)
    count = len(chains)
    if count == 0 or sorted(chains) != list(range(count)):
        sys.exit(f"scan_sim: {args.chains} does not list chains 0 to N-1")
    for index, chain in chains.items():
        if chain.get("scan_in") != f"scan_in[{index}]" or chain.get("scan_out") != f"scan_out[{index}]":
            sys.exit(f"scan_sim: chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
    lengths = [int(chains[index]["length"]) for index in range(count)]
    inversions = [int(chains[index]["inversions"]) % 2 for index in range(count)]
    with open(os.path.join(work, "scan_expect.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write(f"localparam int LONGEST = {max(lengths)};\n")
        handle.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        handle.write("localparam bit INVERT [CHAINS] = '{" + ", ".join(map(str, inversions)) + "};\n")

    # Build
    sources = [BENCH] + [os.path.abspath(path) for path in args.netlist]
    if args.level == "top":
        sources.append(SRAM_MODEL)
    sources += cell_models(args.netlist, work, liberty_dir)
    build = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--threads", "1",
               "--top-module", "scan_tb", "--Mdir", build, "-I" + work,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "-Wno-LATCH", "-Wno-COMBDLY", "-Wno-TIMESCALEMOD", "-Wno-PINMISSING",
               "--x-assign", "unique", "--x-initial", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    if args.level == "top":
        command.append("+define+SCAN_TOP")
    command += sources
    result = subprocess.run(command, capture_output=True, text=True, cwd=work)
    with open(os.path.join(work, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        print("\n".join((result.stdout + result.stderr).splitlines()[-30:]))
        sys.exit(f"scan_sim: build failed, see {work}/build.log")
    built = time.time()

    # Run from a random start state
    command = [os.path.join(build, "Vscan_tb"), "+verilator+rand+reset+2", "+verilator+seed+7"] + args.plusarg
    result = subprocess.run(command, capture_output=True, text=True, cwd=work)
    output = result.stdout + result.stderr
    with open(os.path.join(work, "run.log"), "w") as log:
        log.write(" ".join(command) + "\n" + output)
    lines = [line for line in output.splitlines() if line.startswith("scan_tb:")]
    for line in lines:
        if "pass  chain" not in line:
            print(line)
    passed = result.returncode == 0 and any(line.startswith("scan_tb: PASS") for line in lines) \
        and not any("FAIL" in line for line in lines)
    print(f"scan_sim {args.level}: {'PASS' if passed else 'FAIL'}, {count} chains of {min(lengths)} to "
          f"{max(lengths)} flops, built in {built - start:.0f} s, ran in {time.time() - built:.0f} s, "
          f"log {work}/run.log")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
