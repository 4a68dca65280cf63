#!/usr/bin/env python3
"""Reads one report of a built level, judges its figure and writes a figure file for the README's table."""

import argparse
import datetime
import os
import re
import subprocess
import sys

NUMBER = r"[-+]?\d+(?:\.\d+)?"


class BadInput(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise BadInput(f"cannot read {path}: {error.strerror}")


def only_match(lines, pattern, path, what):
    matches = [match for match in (re.fullmatch(pattern, line.strip()) for line in lines) if match]
    if len(matches) != 1:
        raise BadInput(f"{path}: {len(matches)} lines of {what}, expected exactly one")
    return matches[0]


# Utilization from the log of scripts/utilization.tcl
def utilization(args):
    lines = read_lines(args.input)
    failures = [line for line in lines if line.startswith("utilization: FAIL")]
    if failures:
        raise BadInput(f"{args.input}: {failures[0]}")
    figure = float(only_match(lines, rf"FIGURE utilization_pct ({NUMBER})", args.input, "FIGURE utilization_pct").group(1))
    detail = only_match(lines, rf"utilization: (\S+) core ({NUMBER}) um2, cells ({NUMBER}) um2 \((\d+)\), "
                        rf"taps ({NUMBER}) um2, macros ({NUMBER}) um2", args.input, "areas")
    if not 0.0 < figure < 100.0:
        raise BadInput(f"{args.input}: utilization {figure}% is not a fraction of the core")

    # A target stated as a whole percent is met when the figure rounds to it.
    met = abs(figure - args.target) < 0.5
    macros = float(detail.group(6))
    measured = f"{figure:.1f}% of a {float(detail.group(2)):,.0f} um2 core"
    if macros > 0.0:
        measured += f", macros {macros:,.0f} um2"
    return {
        "figures": {"utilization_pct": figure},
        "specification": f"{args.target:g}%, cells, taps and macros over the core",
        "measured": measured,
        "met": met,
    }


# SLVT share from the report of scripts/cell_report.py
def slvt(args):
    lines = read_lines(args.input)
    mix = only_match(lines, rf"flavours RVT ({NUMBER})% LVT ({NUMBER})% SLVT ({NUMBER})%", args.input, "flavours")
    total = only_match(lines, rf"total\s+(\d+)\s+({NUMBER})\s+(\d+)", args.input, "total")
    shares = [float(value) for value in mix.groups()]
    cells = int(total.group(1))
    if cells == 0 or sum(shares) > 100.5:
        raise BadInput(f"{args.input}: flavours {shares} of {cells} cells do not add up")
    share = shares[2]
    return {
        "figures": {"slvt_pct": share},
        "specification": f"at most {args.limit:g}% of cells",
        "measured": f"{share:.1f}% of {cells:,} cells",
        "met": share <= args.limit,
    }


# Chain count and balance from a scan chain description of scripts/scan_chains.tcl
def chains(args):
    lines = read_lines(args.input)
    lengths = {}
    chain = None
    last_position = 0
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{args.input}:{number}"
        if words[0] == "chain":
            if chain is not None or len(words) != 2 or not words[1].isdigit():
                raise BadInput(f"{where}: unexpected '{line.strip()}'")
            chain = int(words[1])
            if chain in lengths:
                raise BadInput(f"{where}: chain {chain} described twice")
            lengths[chain] = None
            last_position = 0
        elif chain is None:
            raise BadInput(f"{where}: '{line.strip()}' outside a chain")
        elif words[0] == "length":
            if len(words) != 2 or not words[1].isdigit():
                raise BadInput(f"{where}: unreadable length '{line.strip()}'")
            lengths[chain] = int(words[1])
        elif words[0] == "end":
            if lengths[chain] is None or lengths[chain] != last_position:
                raise BadInput(f"{where}: chain {chain} states length {lengths[chain]} and lists {last_position} flops")
            chain = None
        elif words[0] in ("scan_in", "scan_out", "lockups", "inversions"):
            continue
        elif line.startswith(" ") and len(words) >= 3 and words[1] in ("flop", "lockup", "block"):
            if words[1] == "lockup":
                continue
            span = re.fullmatch(r"(\d+)(?:-(\d+))?", words[0])
            if not span:
                raise BadInput(f"{where}: unreadable position '{words[0]}'")
            first = int(span.group(1))
            if first != last_position + 1:
                raise BadInput(f"{where}: position {first} follows {last_position}")
            last_position = int(span.group(2) or first)
        else:
            raise BadInput(f"{where}: unexpected '{line.strip()}'")
    if chain is not None:
        raise BadInput(f"{args.input}: chain {chain} has no end")
    if sorted(lengths) != list(range(len(lengths))) or not lengths:
        raise BadInput(f"{args.input}: chains {sorted(lengths)} are not numbered from 0")

    low = min(lengths.values())
    high = max(lengths.values())
    if low == 0:
        raise BadInput(f"{args.input}: an empty chain")
    spread = 100.0 * (high - low) / low
    met = len(lengths) == args.count and spread <= args.balance
    return {
        "figures": {"chains": len(lengths), "chain_min": low, "chain_max": high, "chain_spread_pct": spread},
        "specification": f"{args.count} chains, lengths within {args.balance:g}%",
        "measured": f"{len(lengths)} chains of {low} to {high} flops, {spread:.2f}% apart",
        "met": met,
    }


# Core clock insertion and skew from scripts/clock_report.tcl, a file a corner
def tile_clock(args):
    figures = {}
    parts = []
    met = True
    for corner, path in (("slow", args.slow), ("fast", args.fast)):
        lines = read_lines(path)
        for line in lines:
            if not re.fullmatch(rf"\S+ {corner} registers \d+ insertion min {NUMBER} mean {NUMBER} max {NUMBER} "
                                rf"skew {NUMBER} ps( port registers .*)?", line):
                raise BadInput(f"{path}: unreadable line '{line}'")
            met = met and " OVER " not in line
        clock = only_match(lines, rf"{args.clock} {corner} registers (\d+) insertion min ({NUMBER}) mean ({NUMBER}) "
                           rf"max ({NUMBER}) skew ({NUMBER}) ps port registers \d+ worst ({NUMBER}) ps from the mean"
                           rf" \(\S+\)( OVER {NUMBER})?", path, f"{args.clock} at {corner}")
        mean, skew, port = float(clock.group(3)), float(clock.group(5)), float(clock.group(6))
        figures.update({f"insertion_{corner}_ps": mean, f"skew_{corner}_ps": skew, f"port_spread_{corner}_ps": port})
        parts.append(f"{mean:.0f} ps insertion, {skew:.0f} ps skew, port registers {port:+.0f} ps ({corner})")
    return {
        "figures": figures,
        "specification": f"port registers within {args.spread:g} ps of the mean",
        "measured": f"{args.clock}: " + "; ".join(parts),
        "met": met,
    }


# Core clock insertion and skew from scripts/top/clock_tree.tcl, with the tiles and banks
def top_clock(args):
    figures = {}
    parts = []
    met = True
    for corner, path in (("slow", args.slow), ("fast", args.fast)):
        lines = read_lines(path)
        only_match(lines, rf"corner {corner}, .*", path, f"corner {corner}")
        verdict = only_match(lines, r"clock_tree: (all passed|\d+ failures)", path, "the verdict")
        clock = only_match(lines, rf"{args.clock}: (\d+) registers, insertion ({NUMBER}) to ({NUMBER}) ps, "
                           rf"mean ({NUMBER}) ps, skew ({NUMBER}) ps", path, f"{args.clock} at {corner}")
        offsets = []
        in_clock = False
        for line in lines:
            if re.match(r"\S+: \d+ registers", line):
                in_clock = line.startswith(f"{args.clock}:")
            elif in_clock and line.startswith("  "):
                offset = re.search(rf"({NUMBER}) ps from the mean$", line)
                if not offset:
                    raise BadInput(f"{path}: unreadable line '{line}'")
                offsets.append(float(offset.group(1)))
        if not offsets:
            raise BadInput(f"{path}: no tile or bank arrival under {args.clock}")
        worst = max(offsets, key=abs)
        mean, skew = float(clock.group(4)), float(clock.group(5))
        met = met and verdict.group(1) == "all passed"
        figures.update({f"insertion_{corner}_ps": mean, f"skew_{corner}_ps": skew, f"macro_offset_{corner}_ps": worst})
        parts.append(f"{mean:.0f} ps insertion, {skew:.0f} ps skew, tiles and banks at worst {worst:+.0f} ps ({corner})")
    return {
        "figures": figures,
        "specification": f"tiles' and banks' registers within {args.offset:g} ps of the top's mean",
        "measured": f"{args.clock}: " + "; ".join(parts),
        "met": met,
    }


# Worst latency from the bench's workload run
def latency(args):
    lines = read_lines(args.input)
    only_match(lines, r"BENCH PASS", args.input, "BENCH PASS")
    cycles = int(only_match(lines, r"FIGURE last_read_to_candidate_cycles (\d+)", args.input,
                            "FIGURE last_read_to_candidate_cycles").group(1))
    return {
        "figures": {"last_read_to_candidate_cycles": cycles},
        "specification": f"at most {args.limit} cycles",
        "measured": f"{cycles} cycles, the workload bench's last_read_to_candidate_cycles",
        "met": cycles <= args.limit,
    }


def commit():
    try:
        result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        return result.stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="figure file's name, such as tile_utilization")
    parser.add_argument("--title", required=True, help="the target as the README names it")
    parser.add_argument("--run", required=True, help="the make target or script that measured it")
    parser.add_argument("--source", help="the file the figure rests on, for its date (default: the input)")
    parser.add_argument("--out", required=True)
    kinds = parser.add_subparsers(dest="kind", required=True)

    kind = kinds.add_parser("utilization")
    kind.add_argument("input")
    kind.add_argument("--target", type=float, required=True)
    kind.set_defaults(measure=utilization)

    kind = kinds.add_parser("slvt")
    kind.add_argument("input")
    kind.add_argument("--limit", type=float, required=True)
    kind.set_defaults(measure=slvt)

    kind = kinds.add_parser("chains")
    kind.add_argument("input")
    kind.add_argument("--count", type=int, required=True)
    kind.add_argument("--balance", type=float, required=True)
    kind.set_defaults(measure=chains)

    kind = kinds.add_parser("tile-clock")
    kind.add_argument("slow")
    kind.add_argument("fast")
    kind.add_argument("--clock", default="clk")
    kind.add_argument("--spread", type=float, required=True)
    kind.set_defaults(measure=tile_clock)

    kind = kinds.add_parser("top-clock")
    kind.add_argument("slow")
    kind.add_argument("fast")
    kind.add_argument("--clock", default="clk")
    kind.add_argument("--offset", type=float, required=True)
    kind.set_defaults(measure=top_clock)

    kind = kinds.add_parser("latency")
    kind.add_argument("input")
    kind.add_argument("--limit", type=int, required=True)
    kind.set_defaults(measure=latency)

    args = parser.parse_args()

    # A stale figure must never outlive a failed measurement.
    if os.path.exists(args.out):
        os.remove(args.out)
    try:
        result = args.measure(args)
    except BadInput as error:
        print(f"figures: {args.name}: {error}", file=sys.stderr)
        return 2

    source = args.source or getattr(args, "input", None) or args.slow
    try:
        stamp = datetime.datetime.fromtimestamp(os.path.getmtime(source), datetime.timezone.utc)
    except OSError:
        print(f"figures: {args.name}: cannot read the date of {source}", file=sys.stderr)
        return 2
    verdict = "pass" if result["met"] else "miss"
    lines = [f"FIGURE {args.name}_{key} {value:g}" if isinstance(value, float) else f"FIGURE {args.name}_{key} {value}"
             for key, value in result["figures"].items()]
    lines += [
        f"target {args.title}",
        f"specification {result['specification']}",
        f"measured {result['measured']}",
        f"verdict {verdict}",
        f"run {args.run}",
        f"source {source}",
        f"source_date {stamp:%Y-%m-%d %H:%M} UTC",
    ]
    head = commit()
    if head:
        lines.append(f"commit {head}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"figures: {args.name}: {result['measured']}, {verdict} against {result['specification']}")
    return 0 if result["met"] else 1


if __name__ == "__main__":
    sys.exit(main())
