#!/usr/bin/env python3
"""Reads every hand-off view back once with the tool that will use it, one PASS or FAIL line a view."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SESSION = os.path.join(HERE, "readback.tcl")

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
NLDM = os.path.join(PLATFORM, "lib", "NLDM")
BANK_LIB = os.path.join(NLDM, "fakeram_256x64.lib")

# Slow corner of every flavour that the netlists use, as the flow reads them
SLOW_LIBS = [
    os.path.join(NLDM, f"asap7sc7p5t_{group}_{vt}_SS_nldm_{date}.{suffix}")
    for vt in ("RVT", "LVT", "SLVT")
    for group, date, suffix in (
        ("AO", "211120", "lib.gz"),
        ("INVBUF", "220122", "lib.gz"),
        ("OA", "211120", "lib.gz"),
        ("SEQ", "220123", "lib"),
        ("SIMPLE", "211120", "lib.gz"),
    )
]

CORNERS = ("slow", "typical", "fast")
TILE_MODES = ("func", "shift", "capture")
TOP_MODES = ("func", "shift", "capture", "bist")
TILE_COPIES = 8
BANKS = 12

# The only warning that the kit's own Liberty gives on every read
KNOWN_WARNING = re.compile(
    r"warning:? (sta-)?1212\]?:? \S*/asap7sc7p5t_\w+\.lib(\.gz)? line \d+, timing group from output port", re.IGNORECASE
)


class Failed(Exception):
    pass


def run(command, timeout, env=None, cwd=None):
    try:
        result = subprocess.run(
            command, cwd=cwd, env=env, capture_output=True, text=True, timeout=timeout
        )
    except FileNotFoundError:
        raise Failed(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise Failed(f"{os.path.basename(command[0])} timed out after {timeout} s")
    return result


def session(step, cell, timeout, log, **settings):
    """One OpenROAD or OpenSTA session of readback.tcl, checked and parsed."""
    env = dict(os.environ)
    env["READBACK_STEP"] = step
    env["READBACK_CELL"] = cell
    for key, value in settings.items():
        env[f"READBACK_{key.upper()}"] = value
    if step == "timing":
        command = ["sta", "-no_init", "-no_splash", "-threads", "2", "-exit", SESSION]
    else:
        command = ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", SESSION]
    result = run(command, timeout, env=env)
    text = result.stdout + result.stderr
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + "".join(f"{k}={v}\n" for k, v in env.items() if k.startswith("READBACK_")))
        handle.write(text)

    lines = text.splitlines()
    problems = [line for line in lines if re.match(r"\s*(\[?ERROR|Error)", line)]
    problems += [
        line
        for line in lines
        if re.match(r"\s*(\[WARNING|Warning)", line) and not KNOWN_WARNING.search(line)
    ]
    if problems:
        raise Failed(problems[0].strip())
    if result.returncode != 0:
        raise Failed(f"{command[0]} exited with {result.returncode}")
    facts = [line[len("readback: "):].split() for line in lines if line.startswith("readback: ")]
    if not facts or facts[-1] != ["end"]:
        raise Failed(f"{command[0]} stopped before the end of the session")
    return facts


def fact(facts, key, count=None):
    found = [words[1:] for words in facts if words[0] == key]
    if len(found) != 1 or (count is not None and len(found[0]) < count):
        raise Failed(f"no single '{key}' line in the session's output")
    return found[0]


def pins(facts):
    return sorted(words[1] for words in facts if words[0] == "pin")


def check_lef(path, cell, liberty_pins, timeout, log):
    if not os.path.isfile(path):
        raise Failed("missing")
    facts = session("lef", cell, timeout, log, tech_lef=TECH_LEF, lef=path)
    kind, width, height, signals, power = fact(facts, "lef", 5)
    if kind != "BLOCK":
        raise Failed(f"{cell} is a {kind}, not a BLOCK")
    if float(width) <= 0 or float(height) <= 0:
        raise Failed(f"{cell} has no size")
    if int(power) < 2:
        raise Failed(f"{cell} has {power} supply pins")
    if int(signals) == 0:
        raise Failed(f"{cell} has no signal pins")
    names = pins(facts)
    supplies = {words[1] for words in facts if words[0] == "supply"}
    if liberty_pins is None:
        raise Failed("no slow Liberty to compare its pins with")

    # write_timing_model lists the supplies as plain inputs, so they are
    # left out of the Liberty's side.
    liberty_pins = [name for name in liberty_pins if name not in supplies]
    if names != liberty_pins:
        only_lef = sorted(set(names) - set(liberty_pins))
        only_lib = sorted(set(liberty_pins) - set(names))
        raise Failed(f"pins differ from the slow Liberty: {len(only_lef)} only here {only_lef[:3]}, "
                     f"{len(only_lib)} only there {only_lib[:3]}")
    return f"{cell} BLOCK {width} x {height} um, {signals} signal and {power} supply pins, as the slow Liberty"


def check_liberty(path, cell, corner, timeout, log):
    if not os.path.isfile(path):
        raise Failed("missing")
    facts = session("liberty", cell, timeout, log, liberty=path, library=f"{cell}_{corner}")
    area, ports = fact(facts, "liberty", 2)
    if float(area) <= 0 or int(ports) == 0:
        raise Failed(f"{cell} has area {area} and {ports} ports")
    return f"library {cell}_{corner}, cell {cell}, area {float(area):.1f} um2, {ports} ports", pins(facts)


def check_timing(level, folder, sdc, spef, libraries, timeout, log):
    netlist = os.path.join(folder, f"{level}.v")
    for path in [netlist, os.path.join(folder, sdc)] + ([spef] if spef else []) + libraries:
        if not os.path.isfile(path):
            raise Failed(f"{os.path.relpath(path, folder) if path.startswith(folder) else path} is missing")
    settings = dict(liberties=" ".join(libraries), netlist=os.path.abspath(netlist),
                    sdc_dir=os.path.abspath(folder), sdc=sdc)
    if spef:
        settings["spef"] = os.path.abspath(spef)
    facts = session("timing", level, timeout, log, **settings)
    (instances,) = fact(facts, "linked", 1)
    clocks = fact(facts, "clocks")
    if not clocks:
        raise Failed("the SDC defines no clock")
    summary = []
    for delay in ("max", "min"):
        found = [words[2:] for words in facts if words[:2] == ["paths", delay]]
        if len(found) != 1:
            raise Failed(f"no {delay} path summary")
        count, worst = found[0]
        if int(count) == 0:
            raise Failed(f"report_checks -path_delay {delay} gives no path")
        summary.append(f"{delay} slack {worst} ps ({count} path groups)")
    text = f"{instances} instances, clocks {' '.join(clocks)}, {'; '.join(summary)}"
    if spef:
        unannotated, idle, loaded, *examples = fact(facts, "spef", 3)
        if int(unannotated) != int(idle) + int(loaded):
            raise Failed(f"{unannotated} unannotated drivers reported, {int(idle) + int(loaded)} parsed")
        if int(loaded):
            raise Failed(f"{loaded} drivers of loaded nets have no parasitics, such as {' '.join(examples)}")
        if int(unannotated):
            text += f"; SPEF on every loaded net ({unannotated} drivers without a load have none)"
        else:
            text += "; SPEF on every driver"
    return text


def check_gds(path, cell, timeout, log):
    if not os.path.isfile(path):
        raise Failed("missing")
    command = [sys.executable, os.path.abspath(__file__), "--gds", path, cell]
    result = run(command, timeout)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    found = [line[len("gds: "):] for line in result.stdout.splitlines() if line.startswith("gds: ")]
    if result.returncode != 0 or len(found) != 1:
        if len(found) == 1 and found[0].startswith("FAIL "):
            raise Failed(found[0][len("FAIL "):])
        last = (result.stderr.strip().splitlines() or ["no output"])[-1]
        raise Failed(f"KLayout session failed (exit {result.returncode}): {last}")
    return found[0]


# Run in a KLayout session of its own, so that a crash is seen as a failure
def gds_session(path, cell):
    import klayout.db as klayout

    layout = klayout.Layout()
    layout.read(path)
    tops = [top.name for top in layout.top_cells()]
    if tops != [cell]:
        print(f"gds: FAIL top cells {tops}, expected {cell} alone")
        return 1
    top = layout.top_cell()
    box = top.dbbox()
    if top.bbox().empty() or box.width() <= 0 or box.height() <= 0:
        print(f"gds: FAIL {cell} is empty")
        return 1
    text = f"top cell {cell}, {box.width():.3f} x {box.height():.3f} um"

    # The tile's layout must join the top's. The kit has no layout for the
    # banks, so their cells may be empty.
    if cell == "road_matcher":
        counts = {}
        for instance in top.each_inst():
            name = layout.cell(instance.cell_index).name
            counts[name] = counts.get(name, 0) + instance.size()
        tile = layout.cell("road_tile")
        if counts.get("road_tile", 0) != TILE_COPIES or tile is None or tile.bbox().empty():
            print(f"gds: FAIL {counts.get('road_tile', 0)} road_tile instances, layout "
                  f"{'missing' if tile is None or tile.bbox().empty() else 'present'}")
            return 1
        if counts.get("fakeram_256x64", 0) != BANKS:
            print(f"gds: FAIL {counts.get('fakeram_256x64', 0)} fakeram_256x64 instances, expected {BANKS}")
            return 1
        bank = layout.cell("fakeram_256x64")
        text += f", {TILE_COPIES} road_tile instances with layout, {BANKS} fakeram_256x64 instances "
        text += "without layout" if bank.bbox().empty() else "with layout"
    print(f"gds: {text}")
    return 0


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--gds":
        return gds_session(sys.argv[2], sys.argv[3])

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", help="hand-off folder, such as build/handoff")
    parser.add_argument("--work", help="folder for the session logs (default: HANDOFF/../handoff_readback)")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for one session")
    parser.add_argument("--levels", nargs="+", default=["road_tile", "road_matcher"], choices=["road_tile", "road_matcher"])
    args = parser.parse_args()

    handoff = os.path.abspath(args.handoff)
    work = args.work or os.path.join(os.path.dirname(handoff), "handoff_readback")
    os.makedirs(work, exist_ok=True)
    results = []

    def attempt(view, check, *check_args):
        log = os.path.join(work, view.replace("/", "_") + ".log")
        try:
            detail = check(*check_args, args.timeout, log)
        except Failed as failure:
            results.append(False)
            print(f"readback: FAIL  {view}: {failure}", flush=True)
            return None
        except Exception as error:
            results.append(False)
            print(f"readback: FAIL  {view}: {type(error).__name__}: {error}", flush=True)
            return None
        text, extra = detail if isinstance(detail, tuple) else (detail, None)
        results.append(True)
        print(f"readback: PASS  {view}: {text}", flush=True)
        return extra if extra is not None else True

    for level in args.levels:
        folder = os.path.join(handoff, level)

        # Liberty at each corner, then the LEF against the slow one's pins
        slow_pins = None
        for corner in CORNERS:
            name = f"{level}/{level}_{corner}.lib"
            found = attempt(name, check_liberty, os.path.join(handoff, name), level, corner)
            if corner == "slow" and found:
                slow_pins = found
        attempt(f"{level}/{level}.lef", check_lef, os.path.join(folder, f"{level}.lef"), level, slow_pins)

        # Netlist with its SPEF under the func mode, then each other mode and
        # the flow's own SDC on the netlist alone
        libraries = SLOW_LIBS + [BANK_LIB]
        if level == "road_matcher":
            libraries.append(os.path.join(handoff, "road_tile", "road_tile_slow.lib"))
        modes = TOP_MODES if level == "road_matcher" else TILE_MODES
        spef = os.path.join(folder, f"{level}.spef")
        attempt(f"{level}/{level}.v+spef (func)", check_timing, level, folder,
                f"constraints/{level}/func.sdc", spef, libraries)
        for mode in modes[1:]:
            attempt(f"{level}/constraints/{level}/{mode}.sdc", check_timing, level, folder,
                    f"constraints/{level}/{mode}.sdc", None, libraries)
        attempt(f"{level}/{level}.sdc", check_timing, level, folder, f"{level}.sdc", None, libraries)

        attempt(f"{level}/{level}.gds", check_gds, os.path.join(folder, f"{level}.gds"), level)

    failed = results.count(False)
    print(f"readback: {len(results) - failed} of {len(results)} views read back, {failed} failed; logs in {work}")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
